set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting SPEED_LEVEL ebp_slice]
set stage [setting SPEED_STAGE routed]
set build [file normalize [setting SPEED_BUILD $root/build]]
set report [file normalize [setting SPEED_REPORT $root/build/speed/$level.$stage.tsv]]
set constraints_root [file normalize [setting SPEED_CONSTRAINTS $root]]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set nldm $flow_home/platforms/asap7/lib/NLDM
set_thread_count [setting SPEED_THREADS 3]

proc results {level} {
  global build
  return $build/$level/flow/results/asap7/$level/base
}

proc need {file} {
  if {![file exists $file]} {
    puts "FAIL speed: cannot run, no $file"
    exit 1
  }
  return $file
}

# slow corner, every threshold flavour and the macros
foreach flavour {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# netlists: a level alone (the top on its partitions' slow views), or flat
set netlist [dict get {synth 1_2_yosys.v routed 6_final.v} $stage]
if {$level eq "flat"} {
  set design ebp_top
  set parts {ebp_top ebp_frontend ebp_slice}
} else {
  set design $level
  set parts [list $level]
}
if {$level eq "ebp_top"} {
  foreach part {ebp_frontend ebp_slice} {
    read_liberty [need [results $part]/${part}_slow.lib]
  }
}
foreach part $parts {
  read_verilog [need [results $part]/$netlist]
}
link_design $design

# the sign-off's extracted parasitics of each level; the synthesized netlist has none
proc parasitics {part} {
  global build
  return [need $build/signoff/$part/parasitics/SS.spef]
}
set spefs {}
if {$stage eq "routed"} {
  lappend spefs {} [parasitics $design]
  if {$level eq "flat"} {
    lappend spefs u_frontend [parasitics ebp_frontend]
    foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
      lappend spefs $slice [parasitics ebp_slice]
    }
  }
}
foreach {path file} $spefs {
  if {$path eq {}} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# functional mode; ideal clocks until the tree is built
cd $constraints_root
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
source constraints/$design.func.sdc
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
}
cd $root

# SRAM views are typical only; the top's own SDC has no macro of its own to derate
set macro_cells [get_lib_cells -quiet [lmap macro $macros {string cat */ $macro}]]
if {$macro_cells ne ""} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

set rows {}
lappend rows [join [list session $level $stage [lindex [get_property [get_clocks core_clk] period] 0]] \t]
foreach part $parts {
  lappend rows [join [list source $part [results $part]/$netlist] \t]
}
foreach {path file} $spefs {
  lappend rows [join [list parasitics [expr {$path eq {} ? $design : $path}] $file] \t]
}

# a driver without parasitics is timed as an ideal wire; one with no load has no wire to extract
if {$stage eq "routed"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts "FAIL speed: no count of unannotated drivers in the parasitics report"
    exit 1
  }
  set loaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "FAIL speed: unannotated driver $name not found"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {{} NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  lappend rows [join [list annotation $listed $loaded] \t]
}

# whole-level figures
with_output_to_variable worst {report_worst_slack -max -digits 4}
with_output_to_variable total {report_tns -max -digits 4}
if {![regexp {worst slack (?:max )?(-?[0-9.]+|INF)} $worst -> slack] || ![regexp {tns (?:max )?(-?[0-9.]+)} $total -> tns]} {
  puts "FAIL speed: unparsed slack report: $worst $total"
  exit 1
}
lappend rows [join [list total $slack $tns [sta::endpoint_violation_count max]] \t]

# classes of a path by its start and end
# In flat timing a partition's own names sit below its instance; they are classed as in the
# partition alone.
proc local {name} {
  global level
  if {$level eq "flat"} {
    regsub {^u_(slice_[0-3]|frontend)/} $name {} name
  }
  return $name
}

proc instance_of {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? {} : [string range $name 0 [expr {$cut - 1}]]}]
}

proc unit_class {instance} {
  if {[regexp {^g_subspace\[[0-9]+\]\.u_subspace\.([^.]+)$} $instance -> name] && ![string match u_* $name]} {
    return count_forward
  }
  foreach {pattern class} {
    {^u_recon\.} lanes
    {^u_(drain|result)\.} drain_result
    {^u_lookup\.} lookup
    {^u_table\.} miss_table
    {^u_(read|return)\.} read_return
    {^u_(station|gather|bank_join)\.} station_gather
  } {
    if {[regexp $pattern $instance]} {
      return $class
    }
  }
  return {}
}

proc other_unit {instance} {
  if {$instance eq ""} {
    return port
  }
  if {[regexp {^g_subspace\[[0-9]+\]\.u_subspace\.(u_[a-z_]+[0-9]*)} $instance -> name]} {
    return u_subspace.[regsub {[0-9]+$} $name {}]
  }
  if {[regexp {^(u_[a-z_]+)[.]} $instance -> name]} {
    return $name
  }
  if {[regexp {^u_(slice_[0-3]|frontend)$} $instance]} {
    return view
  }
  return registers
}

proc classify {start end} {
  set start [local $start]
  set end [local $end]
  set from [instance_of $start]
  set to [instance_of $end]
  foreach port [list [expr {$from eq {} ? $start : {}}] [expr {$to eq {} ? $end : {}}]] {
    foreach {pattern class} {{^(scan_|test_mode)} scan {^axi_} axi {^(idx|pool)_} stream} {
      if {[regexp $pattern $port]} {
        return $class
      }
    }
  }
  if {[regexp {\.u_(macro|read|write)_gate\.u_icg/ENA$} $end]} {
    return macro_gate
  }
  if {[string match *.u_macro $from]} {
    return sram_read
  }
  if {[string match *.u_macro $to]} {
    return sram_write
  }
  foreach instance [list $to $from] {
    set class [unit_class $instance]
    if {$class ne ""} {
      return $class
    }
  }
  return other:[other_unit $to]
}

# every endpoint's worst path, classed
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set worst_of {}
set endpoints 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set path_slack [get_property $path slack]
  set class [classify $start $end]
  lappend rows [join [list endpoint $class [format %.3f $path_slack] $start $end] \t]
  if {![dict exists $worst_of $class]} {
    dict set worst_of $class $path
  }
  incr endpoints
}
puts "speed: $endpoints endpoints in [dict size $worst_of] classes"

# cells that a threshold swap would take: every RVT or LVT cell on the worst path of a failing
# endpoint, by class, beside the level's own cells
if {$stage eq "routed"} {
  set level_cells 0
  set level_slvt 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      incr level_cells
      if {$flavour eq "SL"} {
        incr level_slvt
      }
    }
  }
  lappend rows [join [list flavours $level_cells $level_slvt] \t]
  set swap_set {}
  set swap_all {}
  set unread 0
  # Find the failing endpoints again: the list of every endpoint goes stale once some thousand
  # of its paths have been expanded, and its later points no longer read.
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set class [classify [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    foreach point [get_property $path points] {
      if {[catch {get_property $point pin} pin] || $pin eq ""} {
        incr unread
        continue
      }
      if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {_ASAP7_75t_(R|L)$} $master]} {
        set name [get_full_name $cell]
        dict set swap_set $class $name 1
        dict set swap_all $name $cell
      }
    }
  }
  dict for {class names} $swap_set {
    lappend rows [join [list swap $class [dict size $names]] \t]
  }
  lappend rows [join [list swap all [dict size $swap_all]] \t]
  lappend rows [join [list swap unread $unread] \t]

  # the whole level with that set swapped to SLVT, then back
  set originals {}
  dict for {name cell} $swap_all {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set twin [lindex [get_lib_cells -quiet */[regsub {_(R|L)$} $master _SL]] 0]
    if {$twin ne ""} {
      lappend originals $cell [lindex [get_lib_cells */$master] 0]
      replace_cell $cell $twin
    }
  }
  with_output_to_variable worst {report_worst_slack -max -digits 4}
  with_output_to_variable total {report_tns -max -digits 4}
  if {![regexp {worst slack (?:max )?(-?[0-9.]+|INF)} $worst -> swapped_slack] || ![regexp {tns (?:max )?(-?[0-9.]+)} $total -> swapped_tns]} {
    puts "FAIL speed: unparsed slack report after the swap: $worst $total"
    exit 1
  }
  set after [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$after eq ""} {
    puts "FAIL speed: no path after the swap"
    exit 1
  }
  set after_class [classify [get_full_name [get_property $after startpoint]] [get_full_name [get_property $after endpoint]]]
  lappend rows [join [list swapped [expr {[llength $originals] / 2}] $swapped_slack $swapped_tns [sta::endpoint_violation_count max] \
    $after_class [get_full_name [get_property $after startpoint]] [get_full_name [get_property $after endpoint]]] \t]
  set after_of {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
    set class [classify [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set path_slack [get_property $path slack]
    if {![dict exists $after_of $class]} {
      dict set after_of $class [list $path_slack 0]
    }
    lassign [dict get $after_of $class] worst count
    dict set after_of $class [list [expr {min($worst, $path_slack)}] [incr count]]
  }
  dict for {class figures} $after_of {
    lappend rows [join [list after $class [format %.2f [lindex $figures 0]] [lindex $figures 1]] \t]
  }
  foreach {cell original} $originals {
    replace_cell $cell $original
  }
}

# a path split into cell, wire, port and clock shares, from the report with input pins
set direction_of {}
proc pin_direction {cell pin} {
  global direction_of
  set key $cell/$pin
  if {![dict exists $direction_of $key]} {
    set lib_pin [lindex [get_lib_pins -quiet */$cell/$pin] 0]
    dict set direction_of $key [expr {$lib_pin eq "" ? "unknown" : [get_property $lib_pin direction]}]
  }
  return [dict get $direction_of $key]
}

proc split_path {path} {
  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -fields {input_pins} -format full -digits 3
  }
  set side launch
  set figures [dict create cell 0 wire 0 input 0 output 0 launch 0 capture 0 setup 0 uncertainty 0 crpr 0 levels 0]
  set cells {}
  set seen_pin 0
  foreach line [split $text \n] {
    if {[string match *slack* $line]} {
      break
    }
    if {[string match {*data arrival time*} $line]} {
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} {
      dict set figures $side $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(input|output) external delay} $line -> value direction]} {
      dict set figures $direction [expr {abs($value)}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set figures uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set figures crpr $value
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|recovery) time} $line -> value]} {
      dict set figures setup $value
    } elseif {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> value pin cell]} {
      # the first pin is the start, reached at the launch latency
      if {!$seen_pin} {
        set seen_pin 1
        continue
      }
      if {$cell in {in out}} {
        set kind wire
      } else {
        set kind [expr {[pin_direction $cell [lindex [split $pin /] end]] eq "output" ? "cell" : "wire"}]
      }
      dict set figures $kind [expr {[dict get $figures $kind] + $value}]
      if {$kind eq "cell"} {
        dict incr figures levels
        lappend cells [instance_of $pin] $cell $value
      }
    }
  }
  return [list $figures $cells $text]
}

# the endpoint's slack with every cell of its worst path swapped to its SLVT twin, and back
proc slvt_slack {path cells} {
  set swapped {}
  foreach {instance cell delay} $cells {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $cell -> stem]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${stem}SL] 0]
    set object [get_cells -quiet $instance]
    if {$twin eq "" || $object eq "" || [dict exists $swapped $instance]} {
      continue
    }
    dict set swapped $instance [list $object [lindex [get_lib_cells */$cell] 0]]
    replace_cell $object $twin
  }
  set endpoint [get_property $path endpoint]
  set after [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  set slack [expr {$after eq "" ? "INF" : [format %.2f [get_property $after slack]]}]
  dict for {instance entry} $swapped {
    lassign $entry object original
    replace_cell $object $original
  }
  return [list $slack [dict size $swapped]]
}

set paths_text {}
dict for {class path} $worst_of {
  lassign [split_path $path] figures cells text
  set fields {}
  foreach name {cell wire input output launch capture setup uncertainty crpr levels} {
    lappend fields [dict get $figures $name]
  }
  if {$stage eq "routed"} {
    lappend fields {*}[slvt_slack $path $cells]
  } else {
    lappend fields - 0
  }
  lappend rows [join [list worst $class [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] {*}$fields] \t]
  lappend rows [join [list cells $class {*}$cells] \t]
  append paths_text "== $class\n$text\n"
}

# the front-end's lookup address path, traced apart
set prefix [expr {$level eq "flat" ? "u_frontend/" : ""}]
if {$level in {ebp_frontend flat}} {
  set starts [get_cells -quiet ${prefix}u_lookup.stage_row*]
  set ends [get_pins -quiet ${prefix}u_lookup.result_address*/D]
  if {$starts eq "" || $ends eq ""} {
    puts "FAIL speed: no u_lookup.stage_row or result_address registers"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1] 0]
  lassign [split_path $path] figures cells text
  set fields {}
  foreach name {cell wire input output launch capture setup uncertainty crpr levels} {
    lappend fields [dict get $figures $name]
  }
  lappend fields - 0
  lappend rows [join [list worst trace_lookup_address [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] {*}$fields] \t]
  lappend rows [join [list cells trace_lookup_address {*}$cells] \t]
  append paths_text "== trace_lookup_address\n$text\n"
}

file mkdir [file dirname $report]
set handle [open $report.part w]
puts $handle [join $rows \n]
puts $handle end
close $handle
file rename -force $report.part $report
set handle [open [file rootname $report].rpt w]
puts -nonewline $handle $paths_text
close $handle
puts "speed: $level $stage in $report"
exit 0
