source $::env(FLOW_DIR)/pdn_pin_edge.tcl

set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}

# pin edge of each SRAM and the span of its signal pins, in database units
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edge {}
  set bottom {}
  set top {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$edge eq "" || [$box xMax] > $edge} {
      set edge [$box xMax]
    }
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    if {$top eq "" || [$box yMax] > $top} {
      set top [$box yMax]
    }
  }
  set outline [$inst getBBox]
  if {$edge != [$outline xMax]} {
    error "pin access: [$inst getName] has its pins off its east edge"
  }
  lappend columns [list [$inst getName] $edge $bottom $top [$outline yMin] [$outline yMax]]
}

# M5 straps in front of the pins
# A strap pair 0.16 um east of the fourth column's pins left the pins there three M5 tracks
# to leave on, and no rows lie within the halo, so the strap is cut along the SRAM and kept
# in the gaps between SRAMs, where it feeds the rails.
set reach [expr {round(1.0 * $scale)}]
set cut 0
foreach column $columns {
  lassign $column name edge bottom top low high
  foreach net $supplies {
    foreach swire [$net getSWires] {
      set straps {}
      set vias {}
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lappend vias $sbox
        } elseif {[$sbox getTechLayer] eq $m5 && [$sbox xMin] >= $edge && [$sbox xMax] <= $edge + $reach
            && [$sbox yMin] < $high && [$sbox yMax] > $low} {
          lappend straps $sbox
        }
      }
      foreach strap $straps {
        set x0 [$strap xMin]
        set x1 [$strap xMax]
        set y0 [$strap yMin]
        set y1 [$strap yMax]

        # every via on the cut stretch must be one to M6, or rails would lose their feed
        set pieces [list [list $y0 $low] [list $high $y1]]
        set doomed {}
        set kept [lrepeat 2 0]
        foreach via $vias {
          set x [expr {([$via xMin] + [$via xMax]) / 2}]
          set y [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
          }
          if {$y > $low && $y < $high} {
            set tech_via [$via getBlockVia]
            if {$tech_via eq "NULL"} {
              set tech_via [$via getTechVia]
            }
            if {[[$tech_via getBottomLayer] getName] ne "M5"} {
              error "pin access: supply via below M5 on the strap at x = [expr {$x / double($scale)}] um beside $name"
            }
            lappend doomed $via
          } elseif {$y <= $low} {
            lset kept 0 1
          } else {
            lset kept 1 1
          }
        }
        set shape [$strap getWireShapeType]
        odb::dbSBox_destroy $strap
        foreach via $doomed {
          odb::dbSBox_destroy $via
        }
        foreach piece $pieces keep $kept {
          lassign $piece from to
          if {$keep && $to > $from} {
            odb::dbSBox_create $swire $m5 $x0 $from $x1 $to $shape
          }
        }
        incr cut
        puts [format "pin access: %s strap at x = %.3f um cut along %s, %d vias to M6 taken out" \
          [$net getName] [expr {($x0 + $x1) / 2.0 / $scale}] $name [llength $doomed]]
      }
    }
  }
}
puts "pin access: $cut M5 straps cut in front of SRAM pins"

# M5 track over the SRAM side of the pins
# The pin centres lie midway between two M5 tracks. A via on the inner one puts its M4, and the
# router's area patch on it, into the 24 nm that separate the pins from the ends of the SRAM's
# own M4 supply straps, which shorts or crowds them at pins level with a strap. The inner track
# is blocked over the pins, so that a via into a pin stands on the outer track.
set grid [$block findTrackGrid $m5]
set tracks [$grid getGridX]
set half [expr {[$m5 getWidth] / 2}]
set clearance 72
set blocked 0
foreach column $columns {
  lassign $column name edge bottom top
  set inner {}
  foreach track $tracks {
    if {$track < $edge - 24 && $track > $edge - 72} {
      set inner $track
    }
  }
  if {$inner eq ""} {
    error "pin access: no M5 track just inside the pins of $name"
  }

  # the stretches of the track over the pins that no strap already takes
  set free [list [list [expr {$bottom - 48}] [expr {$top + 48}]]]
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || [$sbox xMax] <= $inner - $half || [$sbox xMin] >= $inner + $half} {
          continue
        }
        set low [expr {[$sbox yMin] - $clearance}]
        set high [expr {[$sbox yMax] + $clearance}]
        set rest {}
        foreach stretch $free {
          lassign $stretch from to
          if {$high <= $from || $low >= $to} {
            lappend rest $stretch
            continue
          }
          if {$low > $from} {
            lappend rest [list $from $low]
          }
          if {$high < $to} {
            lappend rest [list $high $to]
          }
        }
        set free $rest
      }
    }
  }
  foreach stretch $free {
    lassign $stretch from to
    odb::dbObstruction_create $block $m5 [expr {$inner - $half}] $from [expr {$inner + $half}] $to
    incr blocked
  }
  if {[llength $free] != 1} {
    puts [format "pin access: inner track of %s at x = %.3f um blocked in %d stretches beside straps" \
      $name [expr {$inner / double($scale)}] [llength $free]]
  }
}
puts "pin access: $blocked stretches of inner M5 track blocked at the pins of [llength $columns] SRAMs"
