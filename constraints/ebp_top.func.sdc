# scan held off in functional operation; the layout flow reads ebp_top.sdc alone and
# leaves them free, so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers act
set_case_analysis 0 [get_ports test_mode]

source constraints/ebp_top.sdc

# scan data in functional operation
# scan_en is 0 in func, so every scan flop takes its functional input and no scan input
# reaches a register, and scan_out is read only in shift. The timer still checks the scan
# pins of the flops, so the setup of these paths is cut here; the bench asserts scan_en low
# at every core_clk edge of a functional run, the shift mode times both at 10 ns, and hold
# stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
