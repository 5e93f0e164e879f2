source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set route_db $::env(RESULTS_DIR)/5_route.odb
set eco_db $::env(RESULTS_DIR)/5_4_eco.odb
read_db $route_db
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# nets that the router left with violations
# The router can leave a few pin-access faults at the SRAMs' pins that it does not move in its
# last rounds. Those nets alone are routed again from their guides, with the rest held.
set faulty {}
set route_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $route_report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set faulty $name 1
    }
  }
}
close $route_report
set faults_rerouted [dict size $faulty]
if {$faults_rerouted} {
  puts "eco: router violations on $faults_rerouted nets, routed again: [join [dict keys $faulty] {, }]"
  remove_fillers
  global_route -start_incremental
  destroy_wires $block [dict keys $faulty]
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[drt::detailed_route_num_drvs] > 0} {
    write_db $eco_db
    puts "eco: [drt::detailed_route_num_drvs] router violations after routing the faulty nets again, $route_db left as it was"
    exit 1
  }
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
}

# parasitics of the routed wires
# One extraction serves both corners and is read once for each, as in the final report.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_routed

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# figures, in ns and counts
proc figures {} {
  set values {}
  foreach corner $::env(CORNERS) {
    dict set values setup_wns_$corner [expr {[sta::worst_slack -max -scene $corner] / 1000.0}]
    dict set values setup_tns_$corner [expr {[sta::total_negative_slack -max -scene $corner] / 1000.0}]
    dict set values hold_wns_$corner [expr {[sta::worst_slack -min -scene $corner] / 1000.0}]
    dict set values hold_tns_$corner [expr {[sta::total_negative_slack -min -scene $corner] / 1000.0}]
  }
  dict set values max_slew_violations [sta::max_slew_violation_count]
  dict set values max_cap_violations [sta::max_capacitance_violation_count]
  return $values
}

proc format_figures {values} {
  set words {}
  dict for {name value} $values {
    if {![string is integer $value]} {
      set value [format %.4f $value]
    }
    lappend words "$name $value"
  }
  join $words ", "
}

proc worst_of {values kind} {
  tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {dict get $values ${kind}_wns_$corner}]
}

proc limit_violations {values} {
  expr {[dict get $values max_slew_violations] + [dict get $values max_cap_violations]}
}

# Hold counts as failing below a margin, because sign-off's hold reads below the flow's own
# extraction (1.3 ps at FF on the release 1.0 slice), and the tree's repair, on estimated
# wires, is the last that would otherwise act on it.
proc failing {values kind} {
  if {$kind eq "electrical"} {
    return [expr {[limit_violations $values] > 0}]
  }
  set margin 0.0
  if {$kind eq "hold"} {
    set margin [expr {$::env(ECO_HOLD_MARGIN) / 1000.0}]
  }
  expr {[worst_of $values $kind] < $margin}
}

proc violating {values} {
  expr {[failing $values setup] || [failing $values hold] || [failing $values electrical]}
}

# a worst slack up by 1 ps, or fewer limit violations
proc improved {old new kind} {
  if {$kind eq "electrical"} {
    return [expr {[limit_violations $new] < [limit_violations $old]}]
  }
  expr {[worst_of $new $kind] > [worst_of $old $kind] + 0.001}
}

proc write_reports {suffix} {
  set stem $::env(REPORTS_DIR)/5_4_eco_$suffix
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > ${stem}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > ${stem}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > ${stem}_electrical.rpt
}

set before [figures]
write_reports before
puts "eco: before: [format_figures $before]"
set figures_file [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $figures_file "before: [format_figures $before]"

proc keep_rerouted {route_db eco_db} {
  write_db $eco_db
  file copy -force $eco_db $route_db.part
  file rename -force $route_db.part $route_db
  puts "eco: faulty nets routed again, $route_db replaced"
}

if {![violating $before]} {
  close $figures_file
  puts "eco: nothing to repair ([format_figures $before])"
  if {$faults_rerouted} {
    keep_rerouted $route_db $eco_db
  } else {
    file copy -force $route_db $eco_db
  }
  exit
}

# cells, the pins of each signal net, and the nets with wires
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  set pins {}
  set wired {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  list $cells $pins $wired
}


remove_fillers
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
lassign [snapshot $block] cells_start


# Up to three rounds are run, because the buffers of a round are sized on estimated wires
# and their routed wires can still break a limit by a few ps. The rounds end once no kind
# of miss that remains has improved.
set current $before
set router_violations 0
set nets_rerouted 0
for {set round 1} {$round <= 3 && [violating $current]} {incr round} {
  set previous $current
  lassign [snapshot $block] cells_before pins_before wired_before
  global_route -start_incremental

  # Each repair runs only for its own kind of miss, because a repair on a clean level buffers
  # nets for edge rates that no limit asks for, as the repair after global routing did at the top.
  if {[failing $current electrical]} {
    repair_design_helper
  }
  if {[failing $current setup]} {
    repair_timing_helper -setup
  }
  if {[failing $current hold] || [failing [figures] hold]} {
    repair_timing_helper -hold
  }

  # legalize the new, resized and moved cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed, moved or are new, and nets that lost their wires
  # A setup repair that is taken back leaves its cells as they were but their nets unwired.
  lassign [snapshot $block] cells_after pins_after wired_after
  set touched {}
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins ||
        ([dict exists $wired_before $name] && ![dict exists $wired_after $name])} {
      dict set touched $name 1
    }
  }
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  puts "eco: round $round: [dict size $touched] nets touched"
  destroy_wires $block [dict keys $touched]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
  if {![dict size $touched]} {
    break
  }
  incr nets_rerouted [dict size $touched]

  # A pin without access (DRT-1231) can stop the route on a net that the ECO did not touch.
  # The error names no pin, so the log is kept, the wires of the nets at the pins that its
  # DRT-1231 lines name are removed, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {log_cmd detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set blocked {}
    foreach line [split $route_log \n] {
      if {![string match *DRT-1231* $line]} {
        continue
      }
      foreach word [regexp -all -inline {[^\s,;'"()]+/[^\s,;'"()]+} $line] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend blocked [[$iterm getNet] getName]
        }
      }
    }
    if {$attempt > 2 || ![llength $blocked]} {
      error $message
    }
    puts "eco: DRT-1231, wires of [join [lsort -unique $blocked] {, }] removed, route again"
    destroy_wires $block $blocked
  }
  set router_violations [drt::detailed_route_num_drvs]
  if {$router_violations > 0} {
    break
  }

  extract_routed
  set current [figures]
  puts "eco: round $round: [format_figures $current]"
  puts $figures_file "round $round: [format_figures $current]"
  set progress 0
  foreach kind {setup hold electrical} {
    if {[failing $current $kind] && [improved $previous $current $kind]} {
      set progress 1
    }
  }
  if {!$progress} {
    break
  }
}
if {!$nets_rerouted} {
  close $figures_file
  puts "eco: the repair changed nothing, violations remain ([format_figures $before])"
  if {$faults_rerouted} {
    keep_rerouted $route_db $eco_db
  } else {
    file copy -force $route_db $eco_db
  }
  exit
}
if {$router_violations > 0 || ![design_is_routed]} {
  close $figures_file
  write_db $eco_db
  puts "eco: $router_violations router violations or unrouted nets, $route_db left as it was"
  exit 1
}
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
lassign [snapshot $block] cells_end
set added 0
dict for {name cell} $cells_end {
  incr added [expr {![dict exists $cells_start $name]}]
}
set removed 0
dict for {name cell} $cells_start {
  incr removed [expr {![dict exists $cells_end $name]}]
}

# fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

extract_routed
set after [figures]
write_reports after
set summary "cells_added $added, cells_removed $removed, router_violations $router_violations, antenna_violations $antenna_violations"
puts "eco: after: [format_figures $after]"
puts "eco: $summary"
puts $figures_file "after: [format_figures $after]"
puts $figures_file $summary
close $figures_file

write_db $eco_db
if {[violating $after]} {
  puts "eco: violations remain after the repair"
}
file copy -force $eco_db $route_db.part
file rename -force $route_db.part $route_db
puts "eco: repaired, $route_db replaced"
