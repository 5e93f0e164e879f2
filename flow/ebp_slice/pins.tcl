source $::env(FLOW_DIR)/place_util.tcl

lassign [die_box] die_llx die_lly die_urx die_ury
set corner 1.0

# The results leave on the east edge, which faces a vertical arm of the cross at the top: there the
# wires rise to M7 over the slices. The arms along the north edges carry horizontal wires in the
# channel alone, and the first top placement overflowed there with half the results on the north edge.
set east [list core_clk {*}[ports_matching upd_valid upd_bank upd_end upd_weight* upd_codes* core_srst_n res_ready] \
  {*}[ports_matching res_valid bank_free* res_data*]]
set east_step [expr {-min(0.576, floor(($die_ury - $die_lly - 2 * $corner) / [llength $east] / 0.048) * 0.048)}]
place_pin_row east [expr {$die_ury - $corner}] $east_step M4 $east

# codebook write and test pins on the north edge, inputs nearest the corner
set north [ports_matching cbw_valid cbw_sub* cbw_index* cbw_data* scan_en test_mode scan_in* scan_out*]
set north_step 0.432
place_pin_row north [expr {$die_urx - $corner}] -$north_step M5 $north
