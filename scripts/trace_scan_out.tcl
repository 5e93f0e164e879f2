source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# timed as flow/abstract.tcl writes the views
set ::no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The view's smallest load is the port net's own wire, so the constraints' 5 fF is taken off.
# The early arc of the view is then the min arrival divided by the early cell and net derate.
set_load 0 [get_ports scan_out*]

proc net_fanout {pin} {
  set net [get_nets -of_objects $pin]
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net]]}
}

proc trace_stages {port min_max} {
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay $min_max] 0]
  set points [$path_end points]
  set output [[lindex $points 0] pin]
  set flop [$output instance]
  set clock_pin [get_pins [get_full_name $flop]/CLK]
  # path points give seconds, pin properties the libraries' picoseconds
  set clock_arrival [get_property $clock_pin arrival_${min_max}_rise]
  set previous [expr {[[lindex $points 0] arrival] * 1e12}]

  puts [format "%s %s: from %s (%s)" $port $min_max [get_full_name $flop] [get_property $flop ref_name]]
  puts [format "  %-44s %8.2f" "clock latency to [get_full_name $clock_pin]" $clock_arrival]
  puts [format "  %-44s %8.2f  fanout %d" "clock to [get_property [get_property $output liberty_port] name]" \
    [expr {$previous - $clock_arrival}] [net_fanout $output]]

  set cells 0.0
  set wires 0.0
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set arrival [expr {[$point arrival] * 1e12}]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set cell [$pin instance]
      set cells [expr {$cells + $step}]
      puts [format "  %-44s %8.2f  fanout %d" "cell [get_full_name $cell] ([get_property $cell ref_name])" \
        $step [net_fanout $pin]]
    } else {
      set wires [expr {$wires + $step}]
      puts [format "  %-44s %8.2f" "wire to [get_full_name $pin]" $step]
    }
  }

  puts [format "  %-44s %8.2f" "cells after the flop" $cells]
  puts [format "  %-44s %8.2f" "wires after the flop" $wires]
  puts [format "  %-44s %8.2f  %s" "arrival at the port" $previous [$path_end end_transition]]
}

set ports [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]]

# stage summary
foreach port $ports {
  foreach min_max {max min} {
    trace_stages $port $min_max
  }
}

# port nets
foreach port $ports {
  report_net -digits 2 [get_nets -of_objects [get_ports $port]]
}

# full paths
foreach port $ports {
  foreach min_max {max min} {
    report_checks -to [get_ports $port] -path_delay $min_max -fields {slew cap input_pins fanout} \
      -format full_clock_expanded -digits 2
  }
}
