# power of a routed level at the activity of a sign-off run

set design $::env(POWER_DESIGN)
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set platform $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

# libraries at TT
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/$macro.lib
}
# partitions seen from the top
if {[info exists ::env(POWER_EXTRA_LIBS)]} {
  foreach lib $::env(POWER_EXTRA_LIBS) { read_liberty $lib }
}

read_db $::env(POWER_ODB)
if {[[ord::get_db_block] getName] ne $design} {
  error "the database holds [[ord::get_db_block] getName], not $design"
}

read_spef $run/parasitics/TT.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# the clocks of the mode, so that the report groups the clock network; the port loads stay the sign-off's
set mode [open $run/power/mode.sdc]
while {[gets $mode line] >= 0} {
  if {[regexp {^(create_clock|create_generated_clock|set_propagated_clock) } $line]} { eval $line }
}
close $mode
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_name $source] }
}
if {![llength $clock_ports]} { error "no clock in $run/power/mode.sdc" }

# activity of the sign-off run, in toggles per second
set file [open $run/activity/activity.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set activity([subst -nocommands -novariables $name]) [list $rate $duty]
  }
}
close $file
if {![array size activity]} { error "no activity in $run/activity/activity.tcl" }

# the sign-off names pins with dots and without escapes
proc plain_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [plain_name $pin]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [plain_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
  }
}
puts "ACTIVITY $annotated pins annotated, $missing without an entry"

# full activity
report_power -digits 6
report_power -digits 6 -format json > $out/groups.json
report_power -instances [get_cells *] -digits 6 -format json > $out/instances.json
report_power -instances [get_cells *] -highest_power_instances 20 -digits 4

# clock network: from the clock ports through the tree's buffers and the clock gates
set clock_pins [dict create]
set nets [get_nets -of_objects [get_ports $clock_ports]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net] {
      if {[dict exists $clock_pins $pin]} continue
      dict set clock_pins $pin 1
      if {[get_property $pin direction] ne "input"} continue
      set inst [get_cells -of_objects $pin]
      if {[string match clkbuf_* [get_name $inst]] || [string match ICG* [get_property $inst ref_name]]} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          dict set clock_pins $output 1
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  set nets $next
}
puts "CLOCK [dict size $clock_pins] pins on the clock network"

# only the clock network toggles, the rest keeps its duty
foreach pin [get_pins -hierarchical *] {
  if {[dict exists $clock_pins $pin]} continue
  set name [plain_name $pin]
  if {[info exists activity($name)]} {
    set_power_activity -pins $pin -density 0 -duty [lindex $activity($name) 1]
  }
}
foreach port [get_ports *] {
  if {[lsearch -exact $clock_ports [get_name $port]] >= 0} continue
  set name [plain_name $port]
  if {[info exists activity($name)]} {
    set_power_activity -input_ports $port -density 0 -duty [lindex $activity($name) 1]
  }
}
report_power -digits 6
report_power -instances [get_cells *] -digits 6 -format json > $out/clock_instances.json
