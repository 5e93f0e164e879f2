source $::env(FLOW_DIR)/scan_util.tcl

set block [ord::get_db_block]

# first places for the cells when the flow skipped its placement without ports
set placed 0
set movable 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    incr movable
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed < $movable / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# serpentine order over columns of the die
proc by_location {flops {column 4.0}} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set index [expr {int($x / ($column * 1000.0))}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $key $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

set ::chain_rows {}

# The flop nearest a point, taken out of the pool; with ends set, a lightly loaded one, since
# a heavily loaded end flop gets a fanout tree from the repair, and a far one a long wire, and
# either slows scan_out, which the slices' copies at the top are timed by. Each load beyond the
# first counts as 15 um. A synchronizer's first stage neither starts nor ends a chain.
proc take_nearest {pool_name point ends} {
  upvar $pool_name pool
  set best -1
  for {set index 0} {$index < [llength $pool]} {incr index} {
    set flop [lindex $pool $index]
    if {[first_stage $flop]} {
      continue
    }
    set loads [expr {$ends ? [load_count $flop] : 1}]
    set cost [expr {[distance $flop $point] + 15000.0 * max($loads - 1, 0)}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
      set best_key [list $loads [distance $flop $point]]
    }
  }
  if {$best < 0} {
    error "scan stitch: no flop but synchronizer first stages left for a chain's start or end"
  }
  set flop [lindex $pool $best]
  set pool [lreplace $pool $best $best]
  return [list $flop {*}$best_key]
}

# Chains from first to first + count - 1 over the flops given. Each chain starts on the flop
# nearest its scan_in port and ends on a lightly loaded flop near its scan_out port, both taken
# from the whole set, so that the scan ports' arcs in a partition's views hold only a short wire
# (the arc of scan_in adds to the top's path across the die); the rest go in serpentine order,
# split evenly.
proc build_chains {flops first count} {
  set pool [by_location $flops]
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lassign [take_nearest pool [port_point "scan_in\[$chain\]"] 0] start loads start_distance
    dict set starts $chain $start
    puts "scan stitch: chain $chain starts on [$start getName], [format %.1f [expr {$start_distance / 1000.0}]] um from its port"
  }
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lassign [take_nearest pool [port_point "scan_out\[$chain\]"] 1] end loads end_distance
    dict set ends $chain $end
    puts "scan stitch: chain $chain ends on [$end getName], $loads loads, [format %.1f [expr {$end_distance / 1000.0}]] um from its port"
  }
  set chain $first
  foreach part [split_even $pool $count] {
    stitch $chain [list [dict get $starts $chain] {*}$part [dict get $ends $chain]]
    incr chain
  }
}

proc stitch {chain flops} {
  set net [port_net "scan_in\[$chain\]"]
  set inversions 0
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    incr inversions
    lappend ::chain_rows [list $chain [$flop getName] $inversions]
    set net [net_of [$flop findITerm QN] "[$flop getName]__qn"]
  }

  # SDFH stores and drives the inverse of SI, so an odd chain ends in an inverter
  drive_port "scan_out\[$chain\]" $net [expr {$inversions % 2}]
  puts "scan stitch: chain $chain, [llength $flops] flops"
}

# a partition's chain passes through the top unchanged
proc pass_through {chain inst index} {
  set block [ord::get_db_block]
  set pin_in [$inst findITerm "scan_in\[$index\]"]
  set pin_out [$inst findITerm "scan_out\[$index\]"]
  set top_in [port_net "scan_in\[$chain\]"]
  if {[$pin_in getNet] ne $top_in} {
    $pin_in disconnect
    $pin_in connect $top_in
  }
  set out_net [net_of $pin_out "[$inst getName]_scan_out_$index"]
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $out_net} {
    drive_port "scan_out\[$chain\]" $out_net 0
  }
  puts "scan stitch: chain $chain through [$inst getName] chain $index"
}

set frontends [macros_of ebp_frontend]
set slices [macros_of ebp_slice]
set flops [scan_flops]
foreach flop $flops {
  dict lappend domains [clock_root [$flop findITerm CLK]] $flop
}
foreach {domain members} $domains {
  puts "scan stitch: [llength $members] flops on $domain"
}
set firsts [lmap flop $flops {expr {[first_stage $flop] ? [$flop getName] : [continue]}}]
puts "scan stitch: [llength $firsts] synchronizer first stages: [join $firsts {, }]"

if {[llength $frontends] == 0} {
  if {[dict keys $domains] ne "core_clk"} {
    error "scan stitch: a partition has core_clk only, found [dict keys $domains]"
  }
  build_chains $flops 0 4
} else {
  for {set index 0} {$index < 4} {incr index} {
    pass_through $index [$block findInst [lindex $frontends 0]] $index
  }
  set chain 4
  foreach slice $slices {
    for {set index 0} {$index < 4} {incr index} {
      pass_through $chain [$block findInst $slice] $index
      incr chain
    }
  }
  build_chains [dict get $domains core_clk] $chain 3
  build_chains [dict get $domains ahb_hclk] [expr {$chain + 3}] 1
  if {[llength [dict keys $domains]] != 2} {
    error "scan stitch: clocks other than core_clk and ahb_hclk: [dict keys $domains]"
  }
}

set file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $file "chain\tflop\tinversions"
foreach row $::chain_rows {
  puts $file [join $row \t]
}
close $file

global_connect
