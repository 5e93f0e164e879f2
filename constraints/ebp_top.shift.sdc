# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ahb_hclk -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift: every register shifts, and test_mode holds the reset synchronizers inactive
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]

# ports of ahb_hclk, and chain 23
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[23]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[23]}]
set_input_delay {*}$ahb -max 2500 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 2500 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# ports of core_clk, chains 0 to 22 among them
set core_inputs [get_ports {scan_en test_mode idx_valid idx_data[*] pool_ready axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set core_outputs [get_ports {idx_ready pool_valid pool_data[*] pool_last axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register crossing
# The handshake's paths between the clocks stay bounded in shift as in functional
# operation; no chain mixes the clocks, so one shift period is the bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# hold has no meaning between the unrelated clocks of the register crossing
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# core to AHB half of the handshake, bounded like the other half
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# hold has no meaning between the unrelated clocks of the register crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# core reset
# core_rst_n is asynchronous and still reaches the clear pins of its synchronizers,
# whose outputs test_mode holds; one shift period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous input has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]
