# clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drivers and loads
# Every pin is reached from a repeater of the top in the cross, and feeds one repeater
# input and a short stub, so the top's own port driver and 5 fF load serve here too.
# The timing views are written with ::no_port_drivers set, because the clock port's
# driver would otherwise be counted into every arc of the view.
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

# Budgets, round 1, which round 2 keeps (the chapter Port budgets). Every port is registered next to its pin,
# and one set serves all four copies. A budget is the share of the 803 ps left after
# uncertainty that the top takes, counted from the mean clock arrival. At the slow corner
# a register's clock to output is about 100 ps, a port buffer 40 ps, setup with the scan
# mux 30 ps, and a repeated wire 1.1 ps/um. The north-east copy sets the figures: the
# monitor keep-out beside it takes a quarter more wire to reach its far pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# update broadcast from the station at the centre of the cross: its register, a buffer
# and up to 88 um of wire to the farthest input pin (240 ps); 500 ps leaves 260 ps
set broadcast [get_ports {upd_valid upd_bank upd_end upd_weight[*] upd_codes[*]}]
set_input_delay {*}$core -max 500 $broadcast
set_input_delay {*}$core -min 0 $broadcast

# codebook write and reset from the register block and the reset pipeline, which the
# top places between the front-end and the cross (up to 300 um, 430 ps)
set control_inputs [get_ports {core_srst_n cbw_valid cbw_sub[*] cbw_index[*] cbw_data[*]}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# results and bank release to the gather and the join at the centre: up to 166 um from
# the far pins (183 ps) and setup; the gather's ready comes back the same way
set results [get_ports {res_valid res_data[*] bank_free[*]}]
set_output_delay {*}$core -max 500 $results
set_output_delay {*}$core -min 0 $results
set_input_delay {*}$core -max 500 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]

# scan, from the top's ports with 75 ps for the top's buffers
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 450 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# merged modes in the layout flow
# The layout flow times func and shift in one session with scan_en and test_mode free.
# Both are held constant in func and shift runs at 10 ns, so their setup paths get ten
# core periods there, and hold stays at the same edge so that shift paths are repaired.
# The sign-off modes never set this variable and time each mode on its own.
if {[info exists ::env(FLOW_MERGED_MODES)]} {
  set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}
