lassign $argv level folder threads flavours macros
set sources [lrange $argv 5 end]

# libraries, slow corner, standard cells ahead of the macros for the time unit
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour $flavours {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $nldm/$macro.lib
}

# cells left to the layout
# Every flop must be DFFHQN, which the layout swaps for SDFH. DFFHQx4 and the falling-edge
# and latch cells have no such twin, and scan cells come only from the layout. AO211x2, in
# every threshold flavour, breaks the kit deck's GATE.ACTIVE.S.4 inside its own layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* AO211x2_ASAP7_75t_*}

# registers as written
# The registers keep their names, polarity and duplicates until the outline is frozen, so
# that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $threads

# design
# The top takes its partitions as black boxes until their layouts give timing views.
if {$level eq "ebp_top"} {
  read_rtl -top $level -blackbox ebp_frontend -blackbox ebp_slice {*}$sources
  set_reset_inputs {core_rst_n ahb_hresetn}
} else {
  read_rtl -top $level {*}$sources
  set_reset_inputs core_srst_n
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# instantiated clock gates stay, also those whose enable the reset holds open
set_dont_touch [get_cells -hierarchical *.u_icg]

# synthesis
synthesize -stages $folder/stages

# results
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
write_netlist $folder/$level.v
