source $::env(FLOW_DIR)/place_util.tcl

set codebooks [macros_of fakeram_256x64]
set banks [macros_of fakeregfile_128x64]
if {[llength $codebooks] != 4 || [llength $banks] != 8} {
  error "slice macros: expected 4 codebooks and 8 bin banks, found [llength $codebooks] and [llength $banks]"
}
lassign [core_box] core_llx core_lly core_urx core_ury
set channel 4.0

# four MY columns along the west edge, pins facing east
# the banks of subspaces 0 to 2 stand nearest the logic, subspace 3 shares the codebook columns
# Each column is spread over the core's height. The gaps let the pins of the western columns
# escape east on M2 and M4, where M6 over the inner columns was the only way and overflowed.
set x $core_llx
foreach column [list \
    [list [lindex $codebooks 0] [lindex $codebooks 1] [lindex $banks 6]] \
    [list [lindex $codebooks 2] [lindex $codebooks 3] [lindex $banks 7]] \
    [lrange $banks 0 2] \
    [lrange $banks 3 5]] {
  set width [macro_width [lindex $column 0]]
  set height 0.0
  foreach name $column {
    set height [expr {$height + [macro_height $name]}]
  }
  set gap [expr {floor(($core_ury - $core_lly - $height) / ([llength $column] - 1) / 0.048) * 0.048}]
  stack_macros $column $x $core_lly MY $width $gap
  set x [expr {$x + $width + $channel}]
}
# no cells beside the narrow banks or in the gaps of the codebook columns
set codebook_right [expr {$core_llx + 2 * ([macro_width [lindex $codebooks 0]] + $channel)}]
create_blockage -soft -region [list $core_llx $core_lly $codebook_right $core_ury]

puts [format "slice macros: logic from x = %.2f um" [expr {$x - $channel + 2.0}]]
