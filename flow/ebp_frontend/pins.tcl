source $::env(FLOW_DIR)/place_util.tcl

lassign [die_box] die_llx die_lly die_urx die_ury
set middle [expr {($die_lly + $die_ury) / 2}]
set corner 1.0

# pitch for a row of pins along a stretch of edge, on whole tracks
proc edge_step {length count pitch {largest 0.576}} {
  return [expr {min($largest, floor($length / $count / $pitch) * $pitch)}]
}

# broadcast and clock at mid-height of the east edge, towards the station
set east [list {*}[ports_matching upd_valid upd_bank upd_end upd_weight*] core_clk \
  {*}[ports_matching bank_free* upd_codes*]]
set step [edge_step [expr {$die_ury - $die_lly - 2 * $corner}] [llength $east] 0.048]
place_pin_row east [expr {$middle + $step * ([llength $east] - 1) / 2.0}] -$step M4 $east

# index stream on the west edge, on M6 over the data banks
set west [ports_matching idx_valid idx_ready idx_data*]
set step [edge_step [expr {$die_ury - $die_lly - 2 * $corner}] [llength $west] 0.064]
place_pin_row west [expr {$middle + $step * ([llength $west] - 1) / 2.0}] -$step M6 $west

# AXI4 read master on the south edge
set south [ports_matching axi_ar* axi_r*]
set step [edge_step [expr {$die_urx - $die_llx - 2 * $corner}] [llength $south] 0.048]
place_pin_row south [expr {$die_llx + $corner}] $step M5 $south

# configuration, status, reset and scan on the north edge, towards the register block
set north [ports_matching core_srst_n cfg_* sts_* scan_en test_mode scan_in* scan_out*]
set step [edge_step [expr {$die_urx - $die_llx - 2 * $corner}] [llength $north] 0.048]
place_pin_row north [expr {$die_llx + $corner}] $step M5 $north
