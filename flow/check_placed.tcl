source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# unconstrained endpoints
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  lappend failures "unconstrained endpoints, see $report"
}

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name $box]
}

# every supply pin on a supply net, and each supply net one grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

# figures of the placed level
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $scale / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $scale / $scale}]
set figures [open $::env(REPORTS_DIR)/placed_figures.txt w]
puts $figures [format "setup_worst_slack_ns %.4f" [expr {$setup_wns / 1000.0}]]
puts $figures [format "setup_tns_ns %.4f" [expr {$setup_tns / 1000.0}]]
puts $figures [format "hold_worst_slack_ns %.4f" [expr {$hold_wns / 1000.0}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $figures

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/placed_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/placed_hold.rpt

foreach failure $failures {
  puts "check placed: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check placed: pass"
