source $::env(FLOW_DIR)/place_util.tcl

lassign [design_areas] cell_area macro_area
set utilization $::env(TARGET_UTILIZATION)
set margin $::env(CORE_MARGIN)

# height from the west column of three data banks, width from the target utilization
set data_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / 1000.0}]
set data_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] / 1000.0}]
set tag_width [expr {[[[ord::get_db] findMaster fakeram7_256x32] getWidth] / 1000.0}]
set column_height [expr {3 * $data_height}]
set core_height [expr {$column_height + 8.0}]
set core_width [expr {max(($cell_area + $macro_area) / $utilization / $core_height, 2 * $data_width + $tag_width + 4.0 + 10.0)}]

set die_width [snap_up [expr {$core_width + 2 * $margin}] 0.864]
set die_height [snap_up [expr {$core_height + 2 * $margin}] 1.08]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, target %.0f%%, column %.1f um" \
  $cell_area $macro_area [expr {100 * $utilization}] $column_height]
puts [format "outline: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
