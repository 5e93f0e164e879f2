set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a level's layout folder is FLAT_FLOW_<level>, or the flow's own, and its flow variant
# LAYOUT_VARIANT_<level> (eco for the top of release 1.2), or base
proc results {level} {
  return [setting FLAT_FLOW_$level build/$level/flow]/results/asap7/$level/[setting LAYOUT_VARIANT_$level base]
}

set level [setting FLAT_LEVEL ebp_top]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set nldm $flow_home/platforms/asap7/lib/NLDM
set label "${mode}_${corner}"
set report [setting FLAT_REPORT {}]
if {[setting FLAT_THREADS {}] ne ""} {
  set_thread_count [setting FLAT_THREADS {}]
}

# libraries of the corner, every threshold flavour and the macros
set tag [dict get {slow SS fast FF} $corner]
foreach flavour {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
}
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# final netlists, linked at the level
if {$level eq "ebp_top"} {
  set parts {ebp_top ebp_frontend ebp_slice}
} else {
  set parts [list $level]
}
foreach part $parts {
  read_verilog [results $part]/6_final.v
}
link_design $level

# a level's parasitics of the corner where the views step wrote them, else the flow's one SPEF
proc parasitics {level corner} {
  set file [results $level]/${level}_$corner.spef
  if {[file exists $file]} {
    return $file
  }
  return [results $level]/6_final.spef
}

# parasitics of the level's own nets, then of each partition instance
set spefs [list {} [parasitics $level $corner]]
if {$level eq "ebp_top"} {
  lappend spefs u_frontend [parasitics ebp_frontend $corner]
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    lappend spefs $slice [parasitics ebp_slice $corner]
  }
}
# FLAT_SPEF replaces files by instance, as INSTANCE=FILE words ('.' for the level)
foreach word [setting FLAT_SPEF {}] {
  lassign [split $word =] path file
  if {$path eq "."} {
    set path {}
  }
  dict set spefs $path $file
}
dict for {path file} $spefs {
  puts "flat: parasitics of [expr {$path eq {} ? $level : $path}] from $file"
  if {$path eq {}} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
source constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap macro $macros {string cat */ $macro}]]

# nets without parasitics are timed as ideal wires; a driver with no load has no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL flat $label: no count of unannotated drivers in the parasitics report"
  exit 1
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    if {$unannotated < 20} {
      puts "flat: no parasitics on the net of $name"
    }
    incr unannotated
  } else {
    incr unloaded
  }
}
puts "flat: $listed drivers without parasitics, $unloaded of them with no load"
puts "FIGURE flat_unannotated_nets_$label $unannotated"

# setup at the slow corner, hold at both
set failed [expr {$unannotated > 0}]
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 3
  with_output_to_variable worst {report_worst_slack -$check -digits 4}
  with_output_to_variable total {report_tns -$check -digits 4}
  puts "$worst$total"
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+|INF)} $worst -> slack] || ![regexp {tns (?:max |min )?(-?[0-9.]+)} $total -> tns]} {
    puts "FAIL flat $label: unparsed slack report: $worst $total"
    exit 1
  }
  set violators [sta::endpoint_violation_count $check]
  # the libraries count time in ps
  puts "FIGURE flat_${name}_wns_ns_$label [format %.4f [expr {$slack eq "INF" ? 0 : $slack / 1000.0}]]"
  puts "FIGURE flat_${name}_tns_ns_$label [format %.4f [expr {$tns / 1000.0}]]"
  puts "FIGURE flat_${name}_violating_endpoints_$label $violators"
  if {$slack ne "INF" && $slack < 0} {
    set failed 1
  }
}

# worst path of each context and through each partition port, for the run record and the
# budget sheet; rows are tab-separated, slacks in ps, and the file ends with a line "end"
if {$report ne ""} {
  proc worst_path {check args} {
    return [lindex [find_timing_paths {*}$args -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  }

  proc clock_name {clock} {
    return [expr {$clock eq "" ? "-" : [get_name $clock]}]
  }

  proc path_pins {path} {
    return [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  }

  proc worst_of {paths} {
    set worst {}
    foreach path $paths {
      if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
        set worst $path
      }
    }
    return $worst
  }

  proc context_row {check name path} {
    global rows paths_text north_east
    if {$path eq ""} {
      lappend rows [join [list context $check $name none - - - - -] \t]
      return
    }
    set near [expr {[lsearch -glob [path_pins $path] $north_east/*] >= 0 ? "north-east" : "-"}]
    lappend rows [join [list context $check $name [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] $near] \t]
    with_output_to_variable text {sta::report_path_ends [list $path]}
    append paths_text "== $check $name\n$text\n"
  }

  # leaf pins on the net of a port, inside and, for a partition pin, outside the partition
  proc leaf_pins {object side} {
    if {[get_property $object is_port]} {
      set net [get_nets -quiet -of_objects $object]
    } elseif {$side eq "inside"} {
      set net [get_nets -quiet [get_full_name $object]]
    } else {
      set net [get_nets -quiet -of_objects $object]
    }
    return [lmap pin [get_pins -quiet -of_objects $net] {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
  }

  set rows {}
  set paths_text {}
  # the slice copy beside the monitor keep-out (R180)
  set north_east [setting FLAT_NORTH_EAST u_slice_3]
  set check_names [lmap check $checks {dict get {max setup min hold} $check}]
  lappend rows [join [list session $level $mode $corner {*}$check_names] \t]
  foreach part $parts {
    lappend rows [join [list source $part [results $part]] \t]
  }
  dict for {path file} $spefs {
    lappend rows [join [list parasitics [expr {$path eq {} ? $level : $path}] $file] \t]
  }

  # contexts: the whole level, inside each partition, the top's own logic and ports, the crossings,
  # and the boundaries
  if {$level eq "ebp_top"} {
    set partitions {u_frontend u_slice_0 u_slice_1 u_slice_2 u_slice_3}
    set top_cells [lmap cell [get_cells *] {expr {[get_property $cell is_hierarchical] ? [continue] : $cell}}]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
  } else {
    set partitions {}
  }
  foreach check $checks {
    set name [dict get {max setup min hold} $check]
    context_row $name all [worst_path $check]
    if {$level ne "ebp_top"} {
      set cells [get_cells *]
      context_row $name internal [worst_path $check -from $cells -to $cells]
      continue
    }
    foreach instance $partitions {
      set cells [get_cells $instance/*]
      context_row $name $instance [worst_path $check -from $cells -to $cells]
    }
    foreach clock {core_clk ahb_hclk} {
      set same {}
      foreach path [find_timing_paths -from $top_cells -to $top_cells -path_delay $check -group_path_count 1 -sort_by_slack] {
        if {[clock_name [get_property $path startpoint_clock]] eq $clock && [clock_name [get_property $path endpoint_clock]] eq $clock} {
          lappend same $path
        }
      }
      context_row $name top_$clock [worst_of $same]
    }
    context_row $name top_ports [worst_of [list \
      [worst_path $check -from $inputs -to $top_cells] \
      [worst_path $check -from $top_cells -to $outputs] \
      [worst_path $check -from $inputs -to $outputs]]]
    context_row $name crossing_ahb_hclk_to_core_clk [worst_path $check -from [get_clocks ahb_hclk] -to [get_clocks core_clk]]
    context_row $name crossing_core_clk_to_ahb_hclk [worst_path $check -from [get_clocks core_clk] -to [get_clocks ahb_hclk]]
    foreach instance $partitions {
      foreach direction {input output} {
        set pins [lmap pin [get_pins $instance/*] {
          expr {[get_property $pin direction] eq $direction && [get_property $pin clocks] eq "" ? $pin : [continue]}
        }]
        context_row $name ${instance}_${direction} [worst_path $check -through $pins]
      }
    }
  }

  # ports: the worst path through each pin or bus of every partition, or of the level alone
  if {$level eq "ebp_top"} {
    set owners $partitions
  } else {
    set owners [list $level]
  }
  foreach owner $owners {
    set groups {}
    set objects [expr {$owner eq $level ? [get_ports *] : [get_pins $owner/*]}]
    foreach object $objects {
      set bit [get_property $object name]
      dict lappend groups [regsub {\[[0-9]+\]$} $bit {}] $object
    }
    foreach port [lsort [dict keys $groups]] {
      set objects [dict get $groups $port]
      set direction [get_property [lindex $objects 0] direction]
      set bit_of {}
      set loads {}
      set leaves {}
      foreach object $objects {
        foreach pin [leaf_pins $object inside] {
          dict set bit_of [get_full_name $pin] [get_property $object name]
        }
        set sides [expr {$owner eq $level ? {inside} : {inside outside}}]
        foreach side $sides {
          set pins [leaf_pins $object $side]
          lappend leaves {*}$pins
          if {($direction eq "input") == ($side eq "inside")} {
            lappend loads {*}$pins
          }
        }
      }
      foreach check $checks {
        set name [dict get {max setup min hold} $check]
        if {[get_property [lindex $objects 0] clocks] ne ""} {
          lappend rows [join [list port $name $owner $port $direction [llength $objects] clock - - -] \t]
          continue
        }
        if {$owner eq $level} {
          set through [expr {$direction eq "input" ? "-from" : "-to"}]
        } else {
          set through -through
        }
        set path [worst_path $check $through $objects]
        if {$path eq ""} {
          # say why nothing is timed: nothing to drive, or every leaf pin on the nets held constant
          set values [lsort -unique [lmap pin $leaves {sta::pin_sim_logic_value $pin}]]
          if {[llength $loads] == 0} {
            set status unloaded
          } elseif {[lsearch -not -regexp $values {^[01]$}] < 0} {
            set status constant
          } else {
            set status untimed
          }
          lappend rows [join [list port $name $owner $port $direction [llength $objects] $status - - -] \t]
          continue
        }
        set worst_bit -
        foreach pin [path_pins $path] {
          if {[dict exists $bit_of $pin]} {
            set worst_bit [dict get $bit_of $pin]
            break
          }
        }
        lappend rows [join [list port $name $owner $port $direction [llength $objects] \
          [format %.2f [get_property $path slack]] $worst_bit \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
      }
    }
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
  puts "flat: contexts and ports of $label in $report"
}

if {$failed} {
  puts "FAIL flat $label"
  exit 1
}
puts "PASS flat $label"
exit 0
