# plain flops to mux-scan flops of the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: port scan_en drives no net"
}

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect [[$inst findITerm D] getNet]
  [$scan_inst findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan_inst findITerm SE] connect $scan_enable

  # SDFH has only QN: a flop with Q gets an inverter behind it
  if {[$inst findITerm QN] ne "NULL"} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
      [$scan_inst findITerm QN] connect $output
    }
  } else {
    set output [[$inst findITerm Q] getNet]
    set inverse [odb::dbNet_create $block "${name}__qn"]
    [$scan_inst findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${flavour}] "${name}__q"]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, $inverted of them with an inverter for Q"
puts "scan swap: [llength $kept] flops left without scan"
foreach line $kept {
  puts "  $line"
}

global_connect
