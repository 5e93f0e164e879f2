# scan held off in functional operation; the layout flow reads ebp_slice.sdc alone and
# leaves them free, so that shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]
# test_mode low in functional operation
set_case_analysis 0 [get_ports test_mode]

source constraints/ebp_slice.sdc
