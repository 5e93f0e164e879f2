# macro supply vias clear of the signal and clock pins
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
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [[$geometry getTechLayer] getName]
          break
        }
      }
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer]
    }
  }
}

proc supply_vias {block} {
  set vias {}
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
        lappend vias [list $sbox [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
    }
  }
  return $vias
}

proc near_pin {sbox layers pins reach} {
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1 layer
    if {$layer ni $layers} {
      continue
    }
    set gap_x [expr {max($x0 - [$sbox xMax], [$sbox xMin] - $x1)}]
    set gap_y [expr {max($y0 - [$sbox yMax], [$sbox yMin] - $y1)}]
    if {$gap_x < $reach && $gap_y < $reach} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach entry [supply_vias $block] {
  lassign $entry sbox bottom top
  if {$bottom eq "M4" && [near_pin $sbox [list $bottom $top] $pins $reach]} {
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "pin edge: $removed macro supply vias removed beside signal and clock pins of [llength $pins]"

# what stays within reach of a pin, among the vias that reach the pin's layer
set left 0
foreach entry [supply_vias $block] {
  lassign $entry sbox bottom top
  if {[near_pin $sbox [list $bottom $top] $pins $reach]} {
    puts [format "pin edge: supply via from %s to %s left at (%.3f, %.3f) um" $bottom $top \
      [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $scale}] [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $scale}]]
    incr left
  }
}
puts "pin edge: $left supply vias left within 0.1 um of an SRAM pin"
