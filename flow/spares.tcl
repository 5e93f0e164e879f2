# spare clusters for metal-only changes, placed after global placement
#
# A cluster holds the cells that a small change most often needs (a decode term, a handshake
# condition, a status or control bit, a counter enable). Its inputs are tied to its own tie cells
# and its outputs stay open. The gates and tie cells are dont_touch. The flip-flops join the
# level's clock before the tree is built, so that a change needs no new clock branch.

set ::spare_cells {
  nand0 NAND2x1_ASAP7_75t_R low
  nand1 NAND2x1_ASAP7_75t_R low
  nor0 NOR2x1_ASAP7_75t_R high
  nor1 NOR2x1_ASAP7_75t_R high
  inv0 INVx1_ASAP7_75t_R low
  inv1 INVx1_ASAP7_75t_R low
  aoi AOI22x1_ASAP7_75t_R low
  oai OAI22x1_ASAP7_75t_R high
  xor XOR2x2_ASAP7_75t_R low
  buf BUFx4_ASAP7_75t_R low
  flop0 SDFHx1_ASAP7_75t_R low
  flop1 SDFHx1_ASAP7_75t_R low
}
set ::spare_ties {tie_low TIELOx1_ASAP7_75t_R L tie_high TIEHIx1_ASAP7_75t_R H}

proc spare_micron {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [spare_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [spare_micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match SDF* $master] || [string match DFF* $master]}
}

# places where no cluster may stand: macros with their halo, and placement blockages
proc spare_blocked_boxes {} {
  set block [ord::get_db_block]
  set halo $::env(SPARE_MACRO_CLEARANCE)
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[spare_micron [$box xMin]] - $halo}] [expr {[spare_micron [$box yMin]] - $halo}] \
        [expr {[spare_micron [$box xMax]] + $halo}] [expr {[spare_micron [$box yMax]] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [spare_micron [$box xMin]] [spare_micron [$box yMin]] [spare_micron [$box xMax]] [spare_micron [$box yMax]]]
  }
  return $boxes
}

proc spare_inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x > $llx - $margin && $x < $urx + $margin && $y > $lly - $margin && $y < $ury + $margin} {
      return 1
    }
  }
  return 0
}

proc spare_distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc spare_nearest_site {point sites} {
  set best Inf
  foreach site $sites {
    set best [expr {min($best, [spare_distance $point [lindex $site 1]])}]
  }
  return $best
}

# Sites are taken at registers, which stand where the level's logic is placed. A site is the
# register of the anchor group nearest the group's median, then registers picked to cover the
# rest within the reach, then registers farthest from every site until the count is reached.
# Anchors listed as lanes may take a site beside a macro halo, for logic that the floorplan
# keeps in a lane narrower than the halo's margin, and with lanes the registers there are
# covered too; legalization puts the cells in the lane's rows.
proc place_spares {anchors count {lanes {}}} {
  set reach $::env(SPARE_PLACE_REACH)
  set block [ord::get_db_block]
  set blocked [spare_blocked_boxes]
  set margin 1.5

  set registers {}
  set lane_registers {}
  foreach inst [$block getInsts] {
    if {[spare_is_register $inst]} {
      lassign [spare_centre $inst] x y
      set register [list [string map {\\ ""} [$inst getName]] [list $x $y] $inst]
      lappend lane_registers $register
      if {![spare_inside $x $y $blocked $margin]} {
        lappend registers $register
      }
    }
  }
  if {![llength $registers]} {
    error "spares: no register outside the macro halos and blockages"
  }

  # one site for each anchor group
  set sites {}
  foreach {name patterns} [concat $anchors $lanes] {
    set candidates $registers
    if {[dict exists $lanes $name]} {
      set candidates $lane_registers
    }
    set members {}
    foreach register $candidates {
      foreach pattern $patterns {
        if {[string match $pattern [lindex $register 0]]} {
          lappend members $register
          break
        }
      }
    }
    if {![llength $members]} {
      error "spares: anchor $name matches no register"
    }
    set xs [lsort -real [lmap member $members {lindex $member 1 0}]]
    set ys [lsort -real [lmap member $members {lindex $member 1 1}]]
    set middle [expr {[llength $members] / 2}]
    set median [list [lindex $xs $middle] [lindex $ys $middle]]
    set best ""
    set best_distance Inf
    foreach member $members {
      set distance [spare_distance [lindex $member 1] $median]
      if {$distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lappend sites [list $name [lindex $best 1] [lindex $best 2]]
  }

  # registers in bins of 4 um, the first register of a bin standing for it
  # With lanes, every register is covered, those beside a macro halo too.
  set covered $registers
  if {[llength $lanes]} {
    set covered $lane_registers
  }
  set bin 4.0
  set bins {}
  foreach register $covered {
    lassign [lindex $register 1] x y
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    if {[dict exists $bins $key]} {
      dict set bins $key [list [lindex [dict get $bins $key] 0] [expr {[lindex [dict get $bins $key] 1] + 1}]]
    } else {
      dict set bins $key [list $register 1]
    }
  }

  # cover every bin within the reach, the site that covers most registers first
  set index 0
  while 1 {
    set uncovered {}
    dict for {key entry} $bins {
      if {[spare_nearest_site [lindex $entry 0 1] $sites] > $reach} {
        dict set uncovered $key $entry
      }
    }
    if {![dict size $uncovered]} {
      break
    }
    set best ""
    set best_count -1
    dict for {key entry} $uncovered {
      set covered 0
      dict for {other other_entry} $uncovered {
        if {[spare_distance [lindex $entry 0 1] [lindex $other_entry 0 1]] <= $reach} {
          incr covered [lindex $other_entry 1]
        }
      }
      if {$covered > $best_count} {
        set best [lindex $entry 0]
        set best_count $covered
      }
    }
    lappend sites [list cover$index [lindex $best 1] [lindex $best 2]]
    incr index
  }

  # more sites where the registers lie farthest from one
  set index 0
  while {[llength $sites] < $count} {
    set best ""
    set best_distance -1
    dict for {key entry} $bins {
      set distance [spare_nearest_site [lindex $entry 0 1] $sites]
      if {$distance > $best_distance} {
        set best [lindex $entry 0]
        set best_distance $distance
      }
    }
    lappend sites [list fill$index [lindex $best 1] [lindex $best 2]]
    incr index
  }

  # the flip-flops take the clock port that clocks the site's register, core_clk unless that is another
  set number 0
  foreach site $sites {
    lassign $site name point anchor
    set clock [spare_clock_net $anchor]
    spare_cluster $number $point $anchor $clock
    puts [format "spares: cluster %d (%s) at (%.2f, %.2f) um by %s, flip-flops on %s" $number $name {*}$point [$anchor getName] [$clock getName]]
    incr number
  }
  global_connect
  puts "spares: [llength $sites] clusters of [expr {[llength $::spare_cells] / 3}] cells and two tie cells"
}

proc spare_clock_net {anchor} {
  set net [[$anchor findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return $net
    }
  }
  set bterm [[ord::get_db_block] findBTerm core_clk]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no core_clk net"
  }
  $bterm getNet
}

proc spare_instance {name master_name x y group} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# the cells in a row of about 7 um beside the anchor register, legalized later with the rest
proc spare_cluster {number point anchor clock} {
  set block [ord::get_db_block]
  set prefix spare_$number
  set group [$anchor getGroup]
  lassign $point x y

  set ties {}
  set offset -3.5
  foreach {suffix master pin} $::spare_ties {
    set level [string map {tie_ ""} $suffix]
    set tie [spare_instance ${prefix}_$suffix $master [expr {$x + $offset}] $y $group]
    set net [odb::dbNet_create $block ${prefix}_$level]
    spare_connect $tie $pin $net
    $tie setDoNotTouch 1
    dict set ties $level $net
    set offset [expr {$offset + 0.3}]
  }

  foreach {suffix master level} $::spare_cells {
    set inst [spare_instance ${prefix}_$suffix $master [expr {$x + $offset}] $y $group]
    set offset [expr {$offset + 0.6}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect [dict get $ties $level]
      }
    }
    if {![string match flop* $suffix]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
}
