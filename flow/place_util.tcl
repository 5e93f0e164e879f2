proc bit_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

proc compare_bits {a b} {
  lassign [bit_key $a] base_a bit_a
  lassign [bit_key $b] base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$bit_a - $bit_b}]
}

# port names matching glob patterns, each pattern's bits in ascending order
proc ports_matching {args} {
  set block [ord::get_db_block]
  set result {}
  foreach pattern $args {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $result $name] < 0} {
        lappend names $name
      }
    }
    lappend result {*}[lsort -command compare_bits $names]
  }
  return $result
}

# pins in a row along one edge, from start in steps of step (negative runs backwards)
proc place_pin_row {side start step layer ports} {
  set die [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set llx [expr {[$die xMin] / double($scale)}]
  set lly [expr {[$die yMin] / double($scale)}]
  set urx [expr {[$die xMax] / double($scale)}]
  set ury [expr {[$die yMax] / double($scale)}]
  set position $start
  foreach port $ports {
    switch $side {
      north { set location [list $position $ury] }
      south { set location [list $position $lly] }
      east  { set location [list $urx $position] }
      west  { set location [list $llx $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

proc natural_key {name} {
  set key {}
  foreach {- text number} [regexp -all -inline {([^0-9]*)([0-9]*)} $name] {
    if {$number eq ""} {
      lappend key $text
    } else {
      lappend key [format "%s%08d" $text $number]
    }
  }
  return [join $key ""]
}

# instances of a master whose names match a pattern, in natural order
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [natural_key [$inst getName]] [$inst getName]]
    }
  }
  set names {}
  foreach pair [lsort -index 0 $found] {
    lappend names [lindex $pair 1]
  }
  return $names
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# left edge at or just east of x that puts a column of SRAM pins (24 nm wide at the pin edge) midway
# between two M5 tracks; with a track right over the pins the router left over a thousand M4 spacing faults
proc between_tracks {x width orientation} {
  set pitch 0.048
  set track_offset 0.012
  set inset [expr {$orientation in {MY R180} ? $width - 0.012 : 0.012}]
  set centre [expr {$x + $inset}]
  set wanted [expr {$track_offset + $pitch / 2}]
  set shift [expr {fmod($wanted - fmod($centre, $pitch) + 2 * $pitch, $pitch)}]
  return [expr {round(($x + $shift) * 1000) / 1000.0}]
}

# macros stacked upwards from y, their pin edges in line: the right edge at x + width when mirrored, else the left at x
# A gap is left between them: a pin by the top edge of an abutting SRAM broke M4 spacing to the obstruction above.
proc stack_macros {names x y orientation {width 0} {gap 0.96}} {
  foreach name $names {
    set left $x
    if {$orientation in {MY R180}} {
      set left [expr {$x + $width - [macro_width $name]}]
    }
    set left [between_tracks $left [macro_width $name] $orientation]
    # pins on M4 tracks: the SRAMs' pins sit 0.06 um above a multiple of 0.048 um
    set y [snap_up $y 0.048]
    place_macro -macro_name $name -location [list $left $y] -orientation $orientation -exact
    set top [[[[ord::get_db_block] findInst $name] getBBox] yMax]
    set y [expr {$top / double([[ord::get_db_tech] getDbUnitsPerMicron]) + $gap}]
  }
  return $y
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set scale double([[ord::get_db_tech] getDbUnitsPerMicron])
  return [list [expr [$core xMin] / $scale] [expr [$core yMin] / $scale] \
    [expr [$core xMax] / $scale] [expr [$core yMax] / $scale]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  set scale double([[ord::get_db_tech] getDbUnitsPerMicron])
  return [list [expr [$die xMin] / $scale] [expr [$die yMin] / $scale] \
    [expr [$die xMax] / $scale] [expr [$die yMax] / $scale]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# synthesized area of cells and of macros, in um2
proc design_areas {} {
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])**2}]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# rows under a box in microns are cut back to the part west of it
proc cut_rows_under {box} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $scale)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set keep [expr {($x0 - $origin_x) / $spacing}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$keep > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $keep $spacing
    }
  }
}

# cells whose names match the patterns are kept within the boxes (microns), together with the
# logic that feeds mostly them; others may use the boxes too
# The global placer keeps every cell outside a group out of the group's boxes, so a register's
# own input logic, which has no name to match, would otherwise land beyond the region's edge.
proc keep_cells_in {name boxes patterns} {
  set block [ord::get_db_block]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $scale)}}]
  }
  set group [odb::dbGroup_create $region $name]
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] 1
        $group addInst $inst
        break
      }
    }
  }

  # input logic, repeated until no cell joins, since a shared driver joins only once most of its loads have
  set grown 1
  while {$grown} {
    set grown 0
    foreach member [dict keys $members] {
      foreach iterm [[$block findInst $member] getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          if {[dict exists $members [$driver getName]] || [$driver getGroup] ne "NULL" || ![feeds_mostly $driver $members]} {
            continue
          }
          dict set members [$driver getName] 1
          $group addInst $driver
          set grown 1
        }
      }
    }
  }
  return [dict size $members]
}

# a combinational cell whose loads are mostly the given instances
proc feeds_mostly {inst members} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]} {
    return 0
  }
  set inside 0
  set outside 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr outside [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      if {[dict exists $members [[$load getInst] getName]]} {
        incr inside
      } else {
        incr outside
      }
    }
  }
  return [expr {$inside > $outside}]
}
