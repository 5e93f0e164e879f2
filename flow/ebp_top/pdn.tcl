add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the top's own cells in the channels and margins, and the mesh to M9, whose straps are the pins that the bumps feed
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# wider cut pitches on V6 and V8 than pdngen's own keep the vias to the deck's spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: M7 straps at half the pitch of their M6 supply pins, each crossing joined
# The partitions' current reaches the top's grid only through these crossings, and M7 is
# as wide as the kit allows, so the straps are made denser rather than wider.
# The straps are centred on the span that the M6 pins share in every orientation, and only
# the pairs that fit there are drawn, since the grid otherwise fills the partition's outline.
set strap_width 0.544
set strap_spacing 0.806
set strap_pitch 2.7
proc supply_pin_span {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $scale}]
  set low -Inf
  set high Inf
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net_low Inf
    set net_high -Inf
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set net_low [expr {min($net_low, [$box xMin] / $scale)}]
          set net_high [expr {max($net_high, [$box xMax] / $scale)}]
        }
      }
    }
    set low [expr {max($low, $net_low, $width - $net_high)}]
    set high [expr {min($high, $net_high, $width - $net_low)}]
  }
  list $low $high
}

foreach cell {ebp_frontend ebp_slice} {
  lassign [supply_pin_span $cell] low high
  set pair [expr {$strap_width + $strap_spacing + $strap_width}]
  set pairs [expr {int(floor(($high - $low - $pair) / $strap_pitch)) + 1}]
  set spare [expr {$high - $low - $pair - ($pairs - 1) * $strap_pitch}]
  set offset [expr {round(($low + $strap_width / 2 + $spare / 2) * 1000) / 1000.0}]
  puts [format "pdn: %s M6 pins from %.3f to %.3f um, %d M7 strap pairs from %.3f um" \
    $cell $low $high $pairs $offset]
  define_pdn_grid -name partition_$cell -macro -cells $cell -voltage_domains CORE
  add_pdn_stripe -grid partition_$cell -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $offset -number_of_straps $pairs
  add_pdn_connect -grid partition_$cell -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partition_$cell -layers {M7 M8}
}
