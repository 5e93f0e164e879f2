source $::env(FLOW_DIR)/place_util.tcl

lassign [die_box] die_llx die_lly die_urx die_ury
set edge $::env(TOP_EDGE_MARGIN)

proc edge_step {length count pitch} {
  return [expr {min(2.0, floor($length / $count / $pitch) * $pitch)}]
}

# west edge: the core clock and reset by the south-west corner, where the clock reaches the south
# margin to the cross; index stream at the front-end's index pins; AHB and scan towards the register block,
# scan nearest the north-west corner. The front-end closes the west edge to every east-west wire, so the
# slices' chains reach the cross round its north end, along the north margin and down the cross; from
# the middle of the AHB pins the repair's buffers went round its south end, some 590 um to the
# north-east slice, and that scan input bound the top's setup (layout run 69)
place_pin_row west [expr {$die_lly + 2.0}] 0.768 M4 [list core_clk core_rst_n]
set index [ports_matching idx_valid idx_ready idx_data*]
set step [edge_step 100.0 [llength $index] 0.048]
set middle [expr {($die_lly + $die_ury) / 2}]
place_pin_row west [expr {$middle - $step * ([llength $index] - 1) / 2.0}] $step M4 $index
set control [ports_matching scan_en test_mode scan_in* scan_out* ahb_hclk ahb_hresetn ahb_*]
set step [edge_step [expr {$die_ury - $middle - 52.0}] [llength $control] 0.048]
place_pin_row west [expr {$die_ury - $edge}] -$step M4 $control

# AXI4 on the south edge under the front-end
set axi [ports_matching axi_ar* axi_r*]
set step [edge_step [expr {$::env(TOP_EDGE_MARGIN) + 70.0}] [llength $axi] 0.048]
place_pin_row south [expr {$die_llx + 2.0}] $step M5 $axi

# pooled output on the east edge, centred on the cross so that the gather's wires from the
# centre to its output stage and on to the pins stay short
set pool [ports_matching pool_valid pool_ready pool_last pool_data*]
set slice_height [expr {[[[ord::get_db] findMaster ebp_slice] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set cross_y [expr {$die_lly + $edge + $slice_height + $::env(TOP_CHANNEL) / 2}]
set step 0.384
place_pin_row east [expr {$cross_y + $step * ([llength $pool] - 1) / 2.0}] -$step M4 $pool
