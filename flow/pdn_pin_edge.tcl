# macro supply vias clear of the signal pins
# The SRAMs' M4 supply straps end 24 nm from their signal pins, on the same tracks. A via
# dropped from an M5 strap onto a strap's end puts its M4 enclosure 25 nm from the wire that
# enters the pin beside it, against 40 nm of M4 end spacing, so such vias are taken out.
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(0.1 * $scale)}]
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set gap_x [expr {max($x0 - [$sbox xMax], [$sbox xMin] - $x1)}]
        set gap_y [expr {max($y0 - [$sbox yMax], [$sbox yMin] - $y1)}]
        if {$gap_x < $reach && $gap_y < $reach} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pin edge: $removed macro supply vias removed beside signal pins of [llength $pins]"
