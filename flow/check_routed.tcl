source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# the one extraction serves both corners, read once for each
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set figures [open $::env(REPORTS_DIR)/routed_figures.txt w]
puts $figures [format "setup_worst_slack_ns %.4f" [expr {[sta::worst_slack -max] / 1000.0}]]
puts $figures [format "setup_tns_ns %.4f" [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $figures [format "hold_worst_slack_ns %.4f" [expr {[sta::worst_slack -min] / 1000.0}]]
puts $figures [format "hold_tns_ns %.4f" [expr {[sta::total_negative_slack -min] / 1000.0}]]
close $figures

report_clock_skew > $::env(REPORTS_DIR)/routed_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/routed_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $::env(REPORTS_DIR)/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/routed_electrical.rpt
