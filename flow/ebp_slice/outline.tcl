source $::env(FLOW_DIR)/place_util.tcl

lassign [design_areas] cell_area macro_area
set utilization $::env(TARGET_UTILIZATION)
set margin $::env(CORE_MARGIN)

# square core at the target utilization, no lower than the tallest macro column
set codebook_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / 1000.0}]
set bank_height [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getHeight] / 1000.0}]
set column_height [expr {2 * $codebook_height + $bank_height}]
set side [expr {max(sqrt(($cell_area + $macro_area) / $utilization), $column_height + 4.0)}]

# Each side goes to the nearest grid line, so the utilization stays within half a step of the
# target; rounding both up took the die 12 um2 over its outline once the macro clock gates
# were added.
set die_width [expr {round(($side + 2 * $margin) / 0.864) * 0.864}]
set die_height [expr {round(($side + 2 * $margin) / 1.08) * 1.08}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, target %.0f%%, column %.1f um" \
  $cell_area $macro_area [expr {100 * $utilization}] $column_height]
puts [format "outline: die %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
