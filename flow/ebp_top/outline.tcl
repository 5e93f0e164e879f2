source $::env(FLOW_DIR)/place_util.tcl

# die from the partitions: front-end west, slices 2 x 2, channels between, east strip
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set frontend [[ord::get_db] findMaster ebp_frontend]
set slice [[ord::get_db] findMaster ebp_slice]
set frontend_width [expr {[$frontend getWidth] / $scale}]
set frontend_height [expr {[$frontend getHeight] / $scale}]
set slice_width [expr {[$slice getWidth] / $scale}]
set slice_height [expr {[$slice getHeight] / $scale}]

set edge $::env(TOP_EDGE_MARGIN)
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_EAST_STRIP)
set die_width [snap_up [expr {$edge + $frontend_width + 2 * ($channel + $slice_width) + $strip}] 0.864]
set die_height [snap_up [expr {max(2 * $edge + $frontend_height, 2 * ($edge + $slice_height) + $channel)}] 1.08]

set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: front-end %.3f x %.3f um, slice %.3f x %.3f um" \
  $frontend_width $frontend_height $slice_width $slice_height]
puts [format "outline: die %.3f x %.3f um" $die_width $die_height]
