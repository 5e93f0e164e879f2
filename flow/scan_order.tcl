source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]

proc load_count_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# input pin back to what drives it through buffers and inverters: a flop's QN, a port, or
# anything else, with the inversions and the pin nearest the source that only this path uses
proc scan_source {iterm} {
  set inversions 0
  set load $iterm
  set own 1
  set net [$iterm getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    if {[load_count_of $net] > 1} {
      set own 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $inversions $load $net]
      }
      return [list none {} $inversions $load $net]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $inversions $load $net]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [list logic $inst $inversions $load $net]
    }
    if {[string match *INV* $master]} {
      incr inversions
    }
    if {$own} {
      set load [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {} $inversions $load $net]
}

# a port's driver back to the chain's last flop: the flop, the load on its output that leads to
# the port, and the inversions after it
proc chain_end {chain} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL"} {
    error "scan order: scan_out\[$chain\] has no driver"
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    error "scan order: scan_out\[$chain\] is not driven by an end cell"
  }
  lassign [scan_source [$inst findITerm A]] kind flop inversions load
  if {$kind ne "flop"} {
    error "scan order: scan_out\[$chain\] does not lead back to a flop ($kind)"
  }
  if {[string match *INV* [[$inst getMaster] getName]]} {
    incr inversions
  }
  return [list $flop $load $inversions]
}

# a cell left without loads goes, and so do the buffers and inverters before it
proc remove_dead {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[load_count_of $net] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc order_length {chain flops} {
  set points [list [port_point "scan_in\[$chain\]"]]
  foreach flop $flops {
    lappend points [$flop getLocation]
  }
  lappend points [port_point "scan_out\[$chain\]"]
  set length 0
  set longest 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set link [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr length $link
    if {$index > 1 && $index < [llength $points] - 1 && $link > $longest} {
      set longest $link
    }
  }
  return [list [expr {$length / 1000.0}] [expr {$longest / 1000.0}]]
}

# the stitch's chains and the clock of each
set table [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $table
set chains {}
while {[gets $table line] >= 0} {
  lassign [split $line \t] chain name
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "scan order: no flop $name of chain $chain"
  }
  dict lappend chains $chain $flop
}
close $table

set input_file $::env(RESULTS_DIR)/scan_order_in.tsv
set output_file $::env(RESULTS_DIR)/scan_order_out.tsv
set file [open $input_file w]
foreach chain [dict keys $chains] {
  set flops [dict get $chains $chain]
  set clock [clock_root [[lindex $flops 0] findITerm CLK]]
  foreach flop $flops {
    if {[clock_root [$flop findITerm CLK]] ne $clock} {
      error "scan order: chain $chain mixes clocks"
    }
  }
  dict set clocks $chain $clock
  lassign [order_length $chain $flops] length longest
  puts "scan order: chain $chain on $clock, [llength $flops] flops, order [format %.1f $length] um, longest link [format %.1f $longest] um before"
  puts $file [join [list chain $chain $clock [llength $flops]] \t]
  foreach side {in out} {
    puts $file [join [list port "scan_${side}\[$chain\]" {*}[port_point "scan_${side}\[$chain\]"]] \t]
  }
  foreach flop $flops {
    lassign [$flop getLocation] x y
    # the flop's own chain load is not counted
    set loads [expr {max([load_count $flop] - 1, 0)}]
    puts $file [join [list flop $clock [$flop getName] $x $y $loads [expr {![first_stage $flop]}]] \t]
  }
}
close $file

exec python3 $::env(FLOW_DIR)/scan_order.py $input_file $output_file

# the ports' ends of every chain before any is changed
dict for {chain flops} $chains {
  lassign [scan_source [[lindex $flops 0] findITerm SI]] kind port inverted
  if {$kind ne "port" || $port ne "scan_in\[$chain\]"} {
    error "scan order: chain $chain does not start at scan_in\[$chain\] ($kind $port)"
  }
  dict set heads $chain [[[lindex $flops 0] findITerm SI] getNet]
  dict set head_inversions $chain $inverted
  lassign [chain_end $chain] last load inverted
  if {$last ne [lindex $flops end]} {
    error "scan order: chain $chain ends on [$last getName], not on its last flop"
  }
  dict set end_loads $chain $load
  dict set end_inversions $chain $inverted
}

set file [open $output_file]
set orders {}
while {[gets $file line] >= 0} {
  set names [lassign [split $line \t] chain]
  dict set orders $chain [lmap name $names {$block findInst $name}]
}
close $file
if {[lsort [dict keys $orders]] ne [lsort [dict keys $chains]]} {
  error "scan order: the order has chains [dict keys $orders], the stitch [dict keys $chains]"
}

# every chain wired again in its new order; the nets left behind lose their loads
set left {}
set rows {}
dict for {chain flops} $orders {
  if {[llength $flops] != [llength [dict get $chains $chain]]} {
    error "scan order: chain $chain changes length"
  }
  set inversions [dict get $head_inversions $chain]
  if {($inversions + [llength $flops] + [dict get $end_inversions $chain]) % 2} {
    error "scan order: chain $chain would invert"
  }
  set net [dict get $heads $chain]
  foreach flop $flops {
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne $net} {
      if {[$pin getNet] ne "NULL"} {
        lappend left [$pin getNet]
        $pin disconnect
      }
      $pin connect $net
    }
    incr inversions
    lappend rows [list $chain [$flop getName] $inversions]
    set net [net_of [$flop findITerm QN] "[$flop getName]__qn"]
  }
  set load [dict get $end_loads $chain]
  if {[$load getNet] ne $net} {
    lappend left [$load getNet]
    $load disconnect
    $load connect $net
  }

  lassign [order_length $chain $flops] length longest
  set start [distance [lindex $flops 0] [port_point "scan_in\[$chain\]"]]
  set end [distance [lindex $flops end] [port_point "scan_out\[$chain\]"]]
  puts "scan order: chain $chain, order [format %.1f $length] um, longest link [format %.1f $longest] um,\
    starts [format %.1f [expr {$start / 1000.0}]] um and ends [format %.1f [expr {$end / 1000.0}]] um from its ports"
}
puts "scan order: [remove_dead $left] buffers and inverters left without loads removed"

set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tflop\tinversions"
foreach row $rows {
  puts $file [join $row \t]
}
close $file
