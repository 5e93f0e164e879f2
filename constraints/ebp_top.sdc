# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ahb_hclk -period 2500 [get_ports ahb_hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# drivers and loads
# The timing views of a level are written with ::no_port_drivers set, because the clock
# port's driver would otherwise be counted into every arc of the view.
if {![info exists ::no_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]

# index stream
set idx_inputs [get_ports {idx_valid idx_data[*]}]
set_input_delay {*}$core -max 375 $idx_inputs
set_input_delay {*}$core -min 0 $idx_inputs
set_output_delay {*}$core -max 375 [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# pooled output
set pool_outputs [get_ports {pool_valid pool_data[*] pool_last}]
set_output_delay {*}$core -max 375 $pool_outputs
set_output_delay {*}$core -min 0 $pool_outputs
set_input_delay {*}$core -max 375 [get_ports pool_ready]
set_input_delay {*}$core -min 0 [get_ports pool_ready]

# AXI4 read master
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$core -max 470 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 420 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# hold at the core outputs in the layout flow
# The flow's session sees only the top's registers, while flat timing takes the mean clock
# arrival over the partitions' registers too, which the tree clocks later. The flow repairs
# hold at these outputs against an edge FLOW_OUTPUT_HOLD ps later, which sign-off never sets.
if {[info exists ::env(FLOW_OUTPUT_HOLD)]} {
  set later [expr {-$::env(FLOW_OUTPUT_HOLD)}]
  set_output_delay {*}$core -min $later [get_ports idx_ready]
  set_output_delay {*}$core -min $later $pool_outputs
  set_output_delay {*}$core -min $later $axi_outputs
}

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$ahb -max 1250 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1250 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# scan, chain 23 on ahb_hclk
# scan_en and test_mode are timed against core_clk, and reach the ahb_hclk registers
# through the crossing bound below
set scan_controls [get_ports {scan_en test_mode}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 375 $scan_controls
set_input_delay {*}$core -min 0 $scan_controls
set_input_delay {*}$core -max 375 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$ahb -max 375 [get_ports {scan_in[23]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ahb -max 375 [get_ports {scan_out[23]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[23]}]

# register crossing
# AHB to core: the request goes through a two-flop synchronizer and its word, write flag
# and data are held from before it rises until the acknowledge falls; one core period
# lets the payload settle before the synchronized request can use it.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# hold has no meaning between the unrelated clocks of the register crossing
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# core to AHB: the acknowledge and core_ready go through two-flop synchronizers and the
# response is held until the request falls; the same bound of one core period applies.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# hold has no meaning between the unrelated clocks of the register crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# core reset
# core_rst_n is asynchronous and reaches only its two synchronizers; one core period
# bounds the skew between them.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# an asynchronous input has no hold relation to core_clk
set_false_path -hold -from [get_ports core_rst_n]

# merged modes in the layout flow
# The layout flow times func and shift in one session with scan_en and test_mode free.
# Both are held constant in func and shift runs at 10 ns, so their setup paths get ten
# core periods there, and hold stays at the same edge so that shift paths are repaired.
# The sign-off modes never set this variable and time each mode on its own.
if {[info exists ::env(FLOW_MERGED_MODES)]} {
  set_multicycle_path -setup 10 -from $scan_controls
  set_multicycle_path -hold 9 -from $scan_controls
  # scan data is timed at the shift period too, as the functional mode cuts its setup
  set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
  set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
  set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
  set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
  # the crossing bound would otherwise hold their paths into the ahb_hclk registers
  set_max_delay 8330 -from $scan_controls -to [get_clocks ahb_hclk]
  # The flow's search for unconstrained endpoints needs a start for the bound on core_rst_n.
  # A delay against the mean arrival would add the tree's latency to an asynchronous input.
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
}
