set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set ::port_buffer_width [$buffer_master getWidth]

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
  if {[[$inst getMaster] getName] ne $::env(PORT_BUFFER_CELL)} {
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
