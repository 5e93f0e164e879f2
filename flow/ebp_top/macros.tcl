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
# the placement grid can widen a channel by a few nanometres, so step a slice back until
# its channels to the slices west and south of it are within the limit
proc channel_gaps {slice west_of south_of} {
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set block [ord::get_db_block]
  set box [[$block findInst $slice] getBBox]
  set gap_x 0.0
  set gap_y 0.0
  if {$west_of ne ""} {
    set gap_x [expr {([$box xMin] - [[[$block findInst $west_of] getBBox] xMax]) / $scale}]
  }
  if {$south_of ne ""} {
    set gap_y [expr {([$box yMin] - [[[$block findInst $south_of] getBBox] yMax]) / $scale}]
  }
  return [list $gap_x $gap_y]
}
foreach index {1 2 3} west_of [list [lindex $slices 0] "" [lindex $slices 2]] south_of [list "" [lindex $slices 0] [lindex $slices 1]] \
    place [list [list $east $south MY] [list $west $north MX] [list $east $north R180]] {
  set slice [lindex $slices $index]
  lassign $place x y orientation
  for {set step 0} {$step < 10} {incr step} {
    lassign [channel_gaps $slice $west_of $south_of] gap_x gap_y
    if {$gap_x <= $channel + 1e-4 && $gap_y <= $channel + 1e-4} {
      break
    }
    if {$gap_x > $channel + 1e-4} {
      set x [expr {$x - 0.012}]
    }
    if {$gap_y > $channel + 1e-4} {
      set y [expr {$y - 0.012}]
    }
    [$block findInst $slice] setPlacementStatus PLACED
    place_macro -macro_name $slice -location [list $x $y] -orientation $orientation
  }
  lassign [channel_gaps $slice $west_of $south_of] gap_x gap_y
  if {$gap_x > $channel + 1e-4 || $gap_y > $channel + 1e-4} {
    error [format "top partitions: %s leaves channels of %.3f and %.3f um" $slice $gap_x $gap_y]
  }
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

# the gather's arm registers in the vertical arms, beside the result pins of the slices on either side
proc result_pin_span {slice} {
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set low Inf
  set high -Inf
  foreach iterm [[[ord::get_db_block] findInst $slice] getITerms] {
    if {[string match res_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {min($low, [$box yMin] / $scale)}]
      set high [expr {max($high, [$box yMax] / $scale)}]
    }
  }
  return [list $low $high]
}

# a lane along the west side stays free for the drivers that the arm registers share with the centre
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set lane 2.0
foreach arm {south north} pair {{0 1} {2 3}} {
  lassign $pair west_slice east_slice
  set west_box [[$block findInst [lindex $slices $west_slice]] getBBox]
  set east_box [[$block findInst [lindex $slices $east_slice]] getBBox]
  lassign [result_pin_span [lindex $slices $west_slice]] low high
  set arm_box($arm) [list [expr {[$west_box xMax] / $scale + $halo + $lane}] [expr {$low - 2.0}] \
    [expr {[$east_box xMin] / $scale - $halo}] [expr {$high + 2.0}]]
  set members [keep_cells_in $arm [list $arm_box($arm)] $::env(TOP_[string toupper $arm]_ARM_CELLS)]
  puts [format "top partitions: %d cells of the %s arm register kept in (%.2f %.2f %.2f %.2f)" $members $arm {*}$arm_box($arm)]
}

# the gather's control, queue and cross register in the east arm, where the queue's words leave
# for the east strip, and up the vertical arms to the arm registers; the centre square and the
# west arm stay free for the logic that the regions share
set half [expr {$channel / 2}]
set members [keep_cells_in cross [list \
  [list [expr {$cross_x + $half}] [expr {$cross_y - $half}] [expr {$cross_x + $::env(TOP_CROSS_EAST)}] [expr {$cross_y + $half}]] \
  [list [expr {$cross_x - $half}] [lindex $arm_box(south) 3] [expr {$cross_x + $half}] [expr {$cross_y - $half}]] \
  [list [expr {$cross_x - $half}] [expr {$cross_y + $half}] [expr {$cross_x + $half}] [lindex $arm_box(north) 1]]] \
  $::env(TOP_CROSS_CELLS)]
puts "top partitions: $members cells of the gather's centre kept at the cross"

# station and codebook write registers in the west arm next to the centre, whose corners hold
# the slices' update and codebook pins
set box [list [expr {$cross_x - $half - $::env(TOP_BROADCAST_LENGTH)}] [expr {$cross_y - $half}] \
  [expr {$cross_x - $half}] [expr {$cross_y + $half}]]
set members [keep_cells_in broadcast [list $box] $::env(TOP_BROADCAST_CELLS)]
puts "top partitions: $members cells of the station and codebook write kept in the west arm"

# the gather's output stage in the east strip, level with the cross, with lanes left on both
# sides for the port buffers and the wires from the cross
set strip_west [expr {$die_urx - $::env(TOP_EAST_STRIP) + 6.0}]
set members [keep_cells_in strip [list [list $strip_west [expr {$cross_y - 60.0}] [expr {$die_urx - 8.0}] [expr {$cross_y + 60.0}]]] \
  $::env(TOP_STRIP_CELLS)]
puts "top partitions: $members cells of the gather's output stage kept in the east strip"

# both reset synchronizers by the core_rst_n pin
# core_rst_n is bounded to one period to both synchronizers; from the cross the wire alone took
# 131 ps, so they are kept beside the pin.
set pin [[$block findBTerm core_rst_n] getBBox]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $scale}]
set core [$block getCoreArea]
set box [list [expr {[$core xMin] / $scale}] [expr {max([$core yMin] / $scale, $pin_y - $::env(TOP_RESET_REACH) / 2)}] \
  [expr {[$frontend_box xMin] / $scale - $halo}] [expr {$pin_y + $::env(TOP_RESET_REACH)}]]
set members [keep_cells_in reset [list $box] $::env(TOP_RESET_CELLS)]
puts [format "top partitions: %d cells of the reset synchronizers kept by core_rst_n in (%.2f %.2f %.2f %.2f)" $members {*}$box]

# the read address register slice in the south margin over the read address pins, since
# axi_arready reaches its registers within the 333 ps that the port budget leaves; the rest of
# the margin stays free for the port buffers of the read data, which a region over the whole
# margin sent 60 um up the west margin (layout run 88)
set low Inf
set high -Inf
foreach port [ports_matching axi_ar*] {
  set pin [[$block findBTerm $port] getBBox]
  set low [expr {min($low, [$pin xMin] / $scale)}]
  set high [expr {max($high, [$pin xMax] / $scale)}]
}
set box [list [expr {max([$core xMin] / $scale, $low - 2.0)}] [expr {[$core yMin] / $scale}] \
  [expr {$high + 2.0}] [expr {[$frontend_box yMin] / $scale - $halo}]]
set members [keep_cells_in read [list $box] $::env(TOP_READ_CELLS)]
puts [format "top partitions: %d cells of the read address register slice kept by the AXI4 pins in (%.2f %.2f %.2f %.2f)" $members {*}$box]
