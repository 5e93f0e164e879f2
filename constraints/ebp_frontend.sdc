# clock
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# drivers and loads
# Every pin is reached from a repeater of the top in the channel, and feeds one repeater
# input and a short stub, so the top's own port driver and 5 fF load serve here too.
# The timing views are written with ::no_port_drivers set, because the clock port's
# driver would otherwise be counted into every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
# Output pins are held to 200 ps of slew, well inside the kit's 320 ps, so that each port
# buffer sits at its pin. At the top a pin also drives the top's wire and buffer, and one
# buffer left 163 um inside gave 367 ps there.
set_max_transition 200 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]

# Budgets, round 2 (the chapter Port budgets), set from flat timing of the routed levels. Every port is registered next to its pin.
# A budget is the share of the 803 ps left after uncertainty that the top takes, counted
# from the mean clock arrival. At the slow corner a register's clock to output is about
# 100 ps, a port buffer 40 ps, setup with the scan mux 30 ps, and a repeated wire 1.1 ps/um.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# update broadcast: 170 um of channel to the station at the centre of the slices
# (190 ps) and its setup; 500 ps leaves the top 280 ps and the front-end 163 ps of margin
set broadcast [get_ports {upd_valid upd_bank upd_end upd_weight[*] upd_codes[*]}]
set_output_delay {*}$core -max 500 $broadcast
set_output_delay {*}$core -min 0 $broadcast

# bank release from the join at the same centre: its register and 170 um of wire (290 ps)
set_input_delay {*}$core -max 500 [get_ports {bank_free[*]}]
set_input_delay {*}$core -min 0 [get_ports {bank_free[*]}]

# configuration and status, to and from the register block within 200 um, and the reset
# from the top's reset pipeline
set control_inputs [get_ports {core_srst_n cfg_table_base[*] cfg_run cfg_invalidate cfg_error_clear}]
set status [get_ports {sts_idle sts_invalidating sts_error sts_hits[*] sts_misses[*] sts_bags[*]}]
set_input_delay {*}$core -max 500 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 500 $status
set_output_delay {*}$core -min 0 $status

# index stream, moved in round 2 by half the difference of the two levels' flat margins
# (rounded down to 10 ps), from the 450 ps that the top's path and port buffer took in round 1
set idx_inputs [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -max 600 $idx_inputs
set_input_delay {*}$core -min 0 $idx_inputs
set_output_delay {*}$core -max 530 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# AXI4 read master: the top's 470 and 420 ps and 75 ps for its port buffer and the reset
# gate at the south edge; at 0.833 ns the inputs go back to that sum
set axi_inputs [get_ports {axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core -max 545 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 500 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# read address channel to the top's register slice in the south margin: its register, the
# reset gate and about 20 um of wire (140 ps), and about 311 ps from its clock once the top's
# tree is built, so the ready takes the 500 ps of a crossing
set_input_delay {*}$core -max 500 [get_ports axi_arready]
set_input_delay {*}$core -min 0 [get_ports axi_arready]

# scan, straight from the top's ports like the index stream, and moved in round 2 by the same rule
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 570 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 510 [get_ports {scan_out[*]}]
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
