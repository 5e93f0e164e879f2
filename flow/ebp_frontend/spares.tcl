source $::env(FLOW_DIR)/spares.tcl

# miss table, AXI4 request and return, configuration registers, then the index path
set anchors {
  miss_table {u_table.*}
  request {u_read.*}
  registers {u_control.*}
  merge {u_merge.*}
  lookup {u_lookup.*}
  input {u_input.* u_admit.* u_bags.*}
}

# the return registers stand in a lane beside the east tag banks' halo, and with a lane every
# register is covered, those in the halo's margin too
set lanes {
  return {u_return.*}
}

# 22 clusters give 220 spare gates, 1.25% of the 17,600 cells of the routed front-end with its spares
place_spares $anchors 22 $lanes
