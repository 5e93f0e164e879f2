export DESIGN_NAME = ebp_slice
export MAX_ROUTING_LAYER = M7
export CORE_MARGIN = 1.08
