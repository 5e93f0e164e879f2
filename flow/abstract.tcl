source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
set stem [dict get {place 3_place cts 4_cts route 5_route final 6_final} $stage]
read_db $::env(RESULTS_DIR)/$stem.odb

# the views come from constraints without port drivers, which would count into every arc,
# and without the layout flow's merged-mode exception and output hold margin, as sign-off
# reads them
set ::no_port_drivers 1
unset -nocomplain ::env(FLOW_MERGED_MODES) ::env(FLOW_OUTPUT_HOLD)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the routed layout is timed on the flow's own extraction, which every corner's SPEF repeats
if {$stage eq "final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# views of the routed layout carry the partition's own name, earlier ones the stage's as well
set name [expr {$stage eq "final" ? $::env(DESIGN_NAME) : "$::env(DESIGN_NAME)_$stage"}]
write_timing_model -corner $::env(ABSTRACT_CORNER) -library_name ${name}_$::env(ABSTRACT_CORNER) \
  $::env(RESULTS_DIR)/${name}_$::env(ABSTRACT_CORNER).lib
if {$::env(ABSTRACT_CORNER) eq [lindex $::env(ALL_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
