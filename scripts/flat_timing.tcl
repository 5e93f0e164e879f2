set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc results {level} {
  return build/$level/flow/results/asap7/$level/base
}

set level [setting FLAT_LEVEL ebp_top]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set nldm $flow_home/platforms/asap7/lib/NLDM
set label "${mode}_${corner}"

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

# parasitics of the level's own nets, then of each partition instance
set spefs [list {} [results $level]/6_final.spef]
if {$level eq "ebp_top"} {
  lappend spefs u_frontend [results ebp_frontend]/6_final.spef
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    lappend spefs $slice [results ebp_slice]/6_final.spef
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

# worst setup slack through each group of partition pins, for the budget sheet
if {[setting FLAT_BUDGET 0] && $corner eq "slow" && $level eq "ebp_top"} {
  foreach instance {u_frontend u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    set groups {}
    foreach pin [get_pins $instance/*] {
      set port [regsub {\[[0-9]+\]$} [regsub {^.*/} [get_full_name $pin] {}] {}]
      dict lappend groups $port $pin
    }
    foreach port [lsort [dict keys $groups]] {
      set paths [find_timing_paths -through [dict get $groups $port] -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} {
        puts "BUDGET $instance $port untimed"
        continue
      }
      puts [format "BUDGET %s %s %.4f" $instance $port [expr {[get_property [lindex $paths 0] slack] / 1000.0}]]
    }
  }
}

if {$failed} {
  puts "FAIL flat $label"
  exit 1
}
puts "PASS flat $label"
exit 0
