# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan shift: every register shifts
set_case_analysis 1 [get_ports scan_en]
# test_mode high in shift, as the tester drives it
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# every port at the top's shift budget of 2.5 ns, which the top's own wiring does not
# narrow at a 10 ns period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 2500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
