source $::env(FLOW_DIR)/place_util.tcl

set block [ord::get_db_block]
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set frontend [macros_of ebp_frontend]
set slices [macros_of ebp_slice]
if {[llength $frontend] != 1 || [llength $slices] != 4} {
  error "top partitions: expected one front-end and four slices"
}
lassign [die_box] die_llx die_lly die_urx die_ury
set edge $::env(TOP_EDGE_MARGIN)
set channel $::env(TOP_CHANNEL)
set slice_width [macro_width [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]

# front-end in the south-west corner
place_macro -macro_name $frontend -location [list [expr {$die_llx + $edge}] [expr {$die_lly + $edge}]] -orientation R0
set frontend_box [[$block findInst $frontend] getBBox]

# slices 2 x 2, each turned so that its north-east corner faces the cross
set west [expr {[$frontend_box xMax] / $scale + $channel}]
set east [expr {$west + $slice_width + $channel}]
set south [expr {$die_lly + $edge}]
set north [expr {$south + $slice_height + $channel}]
foreach slice $slices place [list [list $west $south R0] [list $east $south MY] [list $west $north MX] [list $east $north R180]] {
  lassign $place x y orientation
  place_macro -macro_name $slice -location [list $x $y] -orientation $orientation
}
set cross_x [expr {$west + $slice_width + $channel / 2}]
set cross_y [expr {$south + $slice_height + $channel / 2}]
puts [format "top partitions: cross centre at (%.2f, %.2f) um" $cross_x $cross_y]

# monitor keep-out: no cells and no shapes on M1 to M7
set keepout $::env(TOP_KEEPOUT)
set box [list [expr {$die_urx - $keepout}] [expr {$die_ury - $keepout}] $die_urx $die_ury]
create_blockage -region $box
cut_rows_under $box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    {*}[lmap value $box {expr {round($value * $scale)}}]
}

# station and the gather's first stage at the centre of the cross
set reach 40.0
set half [expr {$channel / 2}]
set members [keep_cells_in cross [list \
  [list [expr {$cross_x - $reach}] [expr {$cross_y - $half}] [expr {$cross_x + $reach}] [expr {$cross_y + $half}]] \
  [list [expr {$cross_x - $half}] [expr {$cross_y - $reach}] [expr {$cross_x + $half}] [expr {$cross_y + $reach}]]] \
  $::env(TOP_CROSS_CELLS)]
puts "top partitions: $members cells of the station and the gather's first stage kept at the cross"

# the gather's output stage in the east strip beside the pool pins, level with the cross
set strip_west [expr {$die_urx - $::env(TOP_EAST_STRIP) + 2.0}]
set members [keep_cells_in strip [list [list $strip_west [expr {$cross_y - 60.0}] [expr {$die_urx - 2.0}] [expr {$cross_y + 60.0}]]] \
  $::env(TOP_STRIP_CELLS)]
puts "top partitions: $members cells of the gather's output stage kept in the east strip"
