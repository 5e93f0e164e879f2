source $::env(FLOW_DIR)/place_util.tcl

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_256x32]
set miss_table [macros_of fakeregfile_64x64]
if {[llength $data] != 4 || [llength $tags] != 4 || [llength $miss_table] != 1} {
  error "front-end macros: expected 4 data banks, 4 tag banks and 1 miss table"
}
lassign [core_box] core_llx core_lly core_urx core_ury
set channel 4.0
set data_width [macro_width [lindex $data 0]]
set data_height [macro_height [lindex $data 0]]
set tag_width [macro_width [lindex $tags 0]]
set tag_height [macro_height [lindex $tags 0]]

# three data banks against the west edge, facing east, clear of the AXI logic at the south
stack_macros [lrange $data 0 2] $core_llx [expr {$core_ury - 3 * $data_height - 2.0}] MY $data_width

# inner column facing west: miss table by the AXI pins, then the fourth data bank and two tag banks
set inner_x [expr {$core_urx - $tag_width - $channel - $data_width}]
stack_macros [list {*}$miss_table [lindex $data 3] [lindex $tags 2] [lindex $tags 3]] $inner_x $core_lly R0

# two tag banks on the east edge behind a pin channel, clear of the broadcast pins at mid-height
set east_x [between_tracks [expr {$core_urx - $tag_width - 0.048}] $tag_width R0]
place_macro -macro_name [lindex $tags 0] -location [list $east_x [snap_up $core_lly 0.048]] -orientation R0 -exact
place_macro -macro_name [lindex $tags 1] -location [list $east_x [expr {floor(($core_ury - $tag_height) / 0.048) * 0.048}]] -orientation R0 -exact

puts [format "front-end macros: logic column from x = %.2f to %.2f um" \
  [expr {$core_llx + $data_width + 2.0}] [expr {$inner_x - 2.0}]]
