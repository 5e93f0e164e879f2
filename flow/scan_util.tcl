source $::env(FLOW_DIR)/place_util.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return unknown
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "unknown"
    }
  }
  return unknown
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# the port loses its tie cell and is driven from the net given
proc drive_port {port net inverting} {
  set block [ord::get_db_block]
  set port_net [port_net $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          if {[$other isSignal] && [$other getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  set master [expr {$inverting ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "scan_end_[regsub -all {[^A-Za-z0-9]} $port _]"]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $port_net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# first stage of a synchronizer: its data comes from a flop of another clock, through the
# inverter that follows every ASAP7 flop's inverted output, or it is the first stage of a
# synchronizer of an input port, which only its name tells (the database escapes its brackets)
proc first_stage {flop} {
  if {[string match {*sync*stage\[0\]*} [string map {\\ {}} [$flop getName]]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[$source findITerm CLK] ne "NULL"} {
      return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$flop findITerm CLK]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# functional loads on a flop's output
proc load_count {flop} {
  set count 0
  foreach pin {QN Q} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        incr count
      }
    }
    incr count [llength [[$iterm getNet] getBTerms]]
  }
  return $count
}

# a port's pin centre, or the die's centre where the pin is not placed yet
proc port_point {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set die [$block getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

