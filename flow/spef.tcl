source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's rules hold a single model (DensityRate 1 0), so every corner extracts with
# model 0, as the flow's own 6_final.spef was.
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(SPEF_CORNER).spef
