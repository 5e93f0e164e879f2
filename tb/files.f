rtl/ebp_pkg.sv
rtl/lib/ebp_clock_gate.sv
rtl/lib/ebp_reset_sync.sv
rtl/lib/ebp_sync_bit.sv
rtl/mem/ebp_ram_256x128.sv
rtl/mem/ebp_ram_256x32.sv
rtl/mem/ebp_ram_256x64.sv
rtl/mem/ebp_regfile_128x64.sv
rtl/mem/ebp_regfile_64x64.sv
rtl/frontend/ebp_frontend.sv
rtl/frontend/ebp_frontend_admit.sv
rtl/frontend/ebp_frontend_bags.sv
rtl/frontend/ebp_frontend_control.sv
rtl/frontend/ebp_frontend_input.sv
rtl/frontend/ebp_frontend_lookup.sv
rtl/frontend/ebp_frontend_merge.sv
rtl/frontend/ebp_frontend_read.sv
rtl/frontend/ebp_frontend_return.sv
rtl/frontend/ebp_frontend_table.sv
rtl/slice/ebp_slice.sv
rtl/slice/ebp_slice_drain.sv
rtl/slice/ebp_slice_lane.sv
rtl/slice/ebp_slice_recon.sv
rtl/slice/ebp_slice_result.sv
rtl/slice/ebp_slice_search.sv
rtl/slice/ebp_slice_subspace.sv
rtl/slice/ebp_slice_touched.sv
rtl/top/ebp_top.sv
rtl/top/ebp_top_ahb.sv
rtl/top/ebp_top_bank_join.sv
rtl/top/ebp_top_gather.sv
rtl/top/ebp_top_pool_output.sv
rtl/top/ebp_top_read_slice.sv
rtl/top/ebp_top_regs.sv
rtl/top/ebp_top_reset.sv
rtl/top/ebp_top_station.sv
sim/cells/ICGx1_ASAP7_75t_R.v
sim/macros/fakeram7_256x32.v
sim/macros/fakeram_256x128.v
sim/macros/fakeram_256x64.v
sim/macros/fakeregfile_128x64.v
sim/macros/fakeregfile_64x64.v
+incdir+tb
tb/ebp_tb.sv
