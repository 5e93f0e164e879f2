source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Release 1.2, narrow AHB reads, as a metal-only change of the routed release 1.1 top.
# Spare gates of the AHB clusters are rewired, the touched nets are routed again, and no
# cell is added, removed, moved or resized.
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set eco_db $::env(RESULTS_DIR)/6_1_fill.odb
set record [open $::env(REPORTS_DIR)/6_0_eco.txt w]

proc note {line} {
  puts "eco: $line"
  puts $::record $line
}

# the net that the input buffer of a port drives
proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco: $port has [llength $loads] loads, not its input buffer alone"
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: the input buffer of $port drives nothing"
}

proc pin_net {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $pin is not connected"
  }
  [$iterm getNet] getName
}

# the cells whose input pins include every given net
proc gates_reading {nets} {
  set common {}
  set first 1
  foreach net $nets {
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend readers [[$iterm getInst] getName]
      }
    }
    if {$first} {
      set common [lsort -unique $readers]
      set first 0
    } else {
      set common [lmap name $common {expr {$name in $readers ? $name : [continue]}}]
    }
  }
  return $common
}

# the input pins of a cell on a net
proc pins_on {block inst net} {
  set pins {}
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
      lappend pins "$inst/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# where the size and alignment term enters the decode
# In the 1.1 netlist the transfer size and the address bits 1 and 0 meet only in one OR4,
# which takes hsize[0], the inverse of hsize[1], hsize[2] and an OR5 of the unmapped offsets
# with haddr[1] and haddr[0]. The change removes the address bits from the OR5 and drives two
# OR4 inputs with the new size term, so that the unmapped offsets and hsize[2] stay as they are.
set size0 [port_net $block {ahb_hsize[0]}]
set size1 [port_net $block {ahb_hsize[1]}]
set size2 [port_net $block {ahb_hsize[2]}]
set addr0 [port_net $block {ahb_haddr[0]}]
set addr1 [port_net $block {ahb_haddr[1]}]
set write [port_net $block ahb_hwrite]

set or5 [gates_reading [list $addr0 $addr1]]
set or4 [gates_reading [list $size0 $size2]]
if {[llength $or5] != 1 || [llength $or4] != 1} {
  error "eco: the size term enters at $or4 and $or5, not at one gate each"
}
set or4_size0 [pins_on $block $or4 $size0]
set or5_addr [concat [pins_on $block $or5 $addr1] [pins_on $block $or5 $addr0]]
set size1_inverse ""
foreach iterm [[$block findInst $or4] getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set cell [$driver getInst]
    if {[$driver isOutputSignal] && [string match INV* [[$cell getMaster] getName]] &&
        [[$cell findITerm A] getNet] eq $size1} {
      set size1_inverse $net
      set or4_size1 "$or4/[[$iterm getMTerm] getName]"
    }
  }
}
if {$size1_inverse eq "" || [llength $or4_size0] != 1 || [llength $or5_addr] != 2} {
  error "eco: $or4 and $or5 do not have the expected inputs"
}

# the OR5 must feed the OR4 alone, and the OR4's last inputs be hsize[2] and the OR5
set or5_out ""
foreach iterm [[$block findInst $or5] getITerms] {
  if {[$iterm isOutputSignal]} {
    set or5_out [$iterm getNet]
  }
}
set or5_loads [lmap iterm [$or5_out getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
set or4_inputs [lsort [lmap iterm [[$block findInst $or4] getITerms] {
  expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}]]
set expected [lsort [list [$size0 getName] [$size1_inverse getName] [$size2 getName] [$or5_out getName]]]
if {$or5_loads ne [list $or4] || $or4_inputs ne $expected} {
  error "eco: $or5 drives $or5_loads, and $or4 reads $or4_inputs, not $expected"
}
note "size term enters at $or4 ([lindex $or4_size0 0] hsize\[0\], $or4_size1 ~hsize\[1\]) and $or5 ([join $or5_addr {, }] haddr\[1\], haddr\[0\])"

# constraints and parasitics for the timing of the touched paths
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
proc extract {name} {
  set spef $::env(OBJECTS_DIR)/6_0_eco_$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc touched_paths {name} {
  set ports [get_ports {ahb_hsize[*] ahb_haddr[0] ahb_haddr[1] ahb_hwrite}]
  set stem $::env(REPORTS_DIR)/6_0_eco_$name
  report_checks -from $ports -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} > ${stem}_setup.rpt
  report_checks -from $ports -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} > ${stem}_hold.rpt
  set paths_max [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set paths_min [find_timing_paths -from $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]
  set worst_max [tcl::mathfunc::min {*}[lmap path $paths_max {get_property $path slack}]]
  set worst_min [tcl::mathfunc::min {*}[lmap path $paths_min {get_property $path slack}]]
  note "$name: paths from the size and alignment ports, worst setup [format %.1f $worst_max] ps, worst hold [format %.1f $worst_min] ps, over [llength $paths_max] endpoints"
  note "$name: whole top, worst setup [format %.1f [sta::worst_slack -max]] ps, worst hold [format %.1f [sta::worst_slack -min]] ps"
}

extract before
touched_paths before

# the spare gates of cluster 20, among the AHB registers on ahb_hclk
# sb, the new size term, is hsize[1] ? (hsize[0] | haddr[1] | haddr[0]) : (hwrite | hsize[0] & haddr[0]).
# With hsize[2] still on the OR4, the OR4 refuses every size or alignment that 1.2 does not serve.
set cluster spare_20
set low_net ${cluster}_low
set high_net ${cluster}_high
set gates [list ${cluster}_aoi ${cluster}_nor0 ${cluster}_inv0 ${cluster}_nor1 ${cluster}_oai]
set new_nets {eco_read_hold eco_size0_addr1 eco_size0_addr1_any eco_word_free eco_size_bad}

# pin, new net
set connections [list \
  ${cluster}_aoi/A1 [$size0 getName] \
  ${cluster}_aoi/A2 [$addr0 getName] \
  ${cluster}_aoi/B1 [$write getName] \
  ${cluster}_aoi/B2 [$write getName] \
  ${cluster}_aoi/Y eco_read_hold \
  ${cluster}_nor0/A [$size0 getName] \
  ${cluster}_nor0/B [$addr1 getName] \
  ${cluster}_nor0/Y eco_size0_addr1 \
  ${cluster}_inv0/A eco_size0_addr1 \
  ${cluster}_inv0/Y eco_size0_addr1_any \
  ${cluster}_nor1/A eco_size0_addr1_any \
  ${cluster}_nor1/B [$addr0 getName] \
  ${cluster}_nor1/Y eco_word_free \
  ${cluster}_oai/A1 [$size1_inverse getName] \
  ${cluster}_oai/A2 eco_word_free \
  ${cluster}_oai/B1 [$size1 getName] \
  ${cluster}_oai/B2 eco_read_hold \
  ${cluster}_oai/Y eco_size_bad \
  [lindex $or4_size0 0] eco_size_bad \
  $or4_size1 eco_size_bad \
  [lindex $or5_addr 0] $low_net \
  [lindex $or5_addr 1] $low_net]

# nets before the change, for the record and for the wires to destroy
set touched {}
foreach {pin net} $connections {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
  }
  dict set touched $net 1
}

# each spare still as placed: inputs on the cluster's ties, output open
foreach gate $gates {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "eco: no spare $gate"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ni [list $low_net $high_net])} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not tied by its cluster"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "eco: [$inst getName] already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
}
foreach name [list $low_net $high_net] {
  [$block findNet $name] setDoNotTouch 0
}
foreach name $new_nets {
  make_net $name
}
foreach {pin net} $connections {
  set iterm [$block findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net} {
      continue
    }
    disconnect_pin [$old getName] $pin
  }
  connect_pin $net $pin
  note "[format %-24s $pin] [expr {$old eq "NULL" ? "(open)" : [$old getName]}] -> $net"
}

# the used cells and the tie nets stay out of reach of later repairs
foreach gate $gates {
  [$block findInst $gate] setDoNotTouch 1
}
foreach name [list $low_net $high_net] {
  [$block findNet $name] setDoNotTouch 1
}

# no cell may change, so the placement is checked before anything is routed
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# routing of the touched nets
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

set touched [lsort [dict keys $touched]]
note "nets touched ([llength $touched]): [join $touched {, }]"
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
detailed_route {*}$route_args
set router_violations [drt::detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
note "router violations $router_violations, antenna violations $antenna_violations"

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    incr changed
  }
}
note "cells added, moved or resized by the routing: $changed"

extract after
touched_paths after
close $record

if {$router_violations > 0 || $antenna_violations > 0 || $changed > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_failed.odb
  error "eco: the change is not clean, $::env(RESULTS_DIR)/6_0_eco_failed.odb kept"
}
write_db $eco_db
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
