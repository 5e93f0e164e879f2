set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set ::port_buffer_width [$buffer_master getWidth]

# one tie cell for each constant output
# Synthesis drives the constant outputs through buffers from one shared tie cell, and global
# placement removes those buffers, which leaves several ports on one net. At the top those ports
# are separate nets, so the shared net reads as a short. Each port gets its own tie instead.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set split 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [tie_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set source [tie_driver [$input getNet]]
    if {$source eq "NULL" || ![string match TIE* [[$source getMaster] getName]]} {
      continue
    }
    set tie_master [$source getMaster]
    set shared [$input getNet]
    odb::dbInst_destroy $driver
    if {[llength [$shared getITerms]] == 1 && [llength [$shared getBTerms]] == 0} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $shared
    }
  } elseif {[string match TIE* $master] && [llength [$net getBTerms]] > 1} {
    set tie_master [$driver getMaster]
    $bterm disconnect
    set net [odb::dbNet_create $block tie_net_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]]
    $bterm connect $net
  } else {
    continue
  }
  set tie [odb::dbInst_create $block $tie_master tie_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]]
  [$tie getFirstOutput] connect $net
  incr split
}
global_connect
puts "port ties: $split constant outputs given a tie cell of their own"

buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)

# occupied stretches of each row: taps, macros and blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
set ::port_rows [$block getRows]
set ::port_taken {}
foreach row $::port_rows {
  set box [$row getBBox]
  set stretches {}
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$box yMin] < [$obstacle yMax]} {
      lappend stretches [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
  dict set ::port_taken $row $stretches
}

# nearest free site to a point, as {row left}
proc free_site {x y} {
  set width $::port_buffer_width
  set best {}
  set best_cost inf
  foreach row $::port_rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) >= $best_cost} {
      continue
    }
    set origin [$box xMin]
    set site_width [[$row getSite] getWidth]
    set free {}
    set start $origin
    foreach stretch [lsort -integer -index 0 [dict get $::port_taken $row]] {
      lassign $stretch low high
      lappend free [list $start [expr {min($low, [$box xMax])}]]
      set start [expr {max($start, $high)}]
    }
    lappend free [list $start [$box xMax]]
    foreach stretch $free {
      lassign $stretch low high
      if {$high - $low < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set left [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$left < $low || $left + $width > $high} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $left]
      }
    }
  }
  return $best
}

# each port buffer fixed on the free site nearest its pin
# Repairs would otherwise move, resize or replace these buffers, and a port driven from deep
# inside the partition hands its internal wire to the top as load on the pin.
set placed 0
set farthest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $::env(PORT_BUFFER_CELL) && ![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set site [free_site $pin_x $pin_y]
  if {$site eq ""} {
    utl::error FLW 901 "no free site for the buffer of [$bterm getName]"
  }
  lassign $site row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set box [$inst getBBox]
  dict lappend ::port_taken $row [list [$box xMin] [$box xMax]]
  set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($scale)}]
  set farthest [expr {max($farthest, $distance)}]
  incr placed
}
puts [format "port buffers: %d fixed by their pins, the farthest %.1f um away" $placed $farthest]
