include = "signoff/ebp_frontend.limits.toml"
design = "designs/ebp_frontend.json"

[files]
synth = "build/ebp_frontend/synth/ebp_frontend.v"
def = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/6_final.odb.def"
gds = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# the kit's fakeregfile model has other ports than its views
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# memories of the rest of the top, which the bench runs around this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ebp_frontend.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebp_frontend.shift.sdc"]

# port budgets, round 1 of release 1.4 (the chapter Port budgets)
[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.53]

# the read address ready comes from the top's register slice, as a crossing
[[timing.port]]
name = "axi_arready"
modes = ["func"]
input_ns = [0.0, 0.5]

# the other AXI4 inputs take the top's 470 ps and 75 ps exactly at 0.833 ns
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# release 1.3: the front-end's share of the top's goal, 9.96% below release 1.2's 79.08 mW
[[goal]]
figure = "power_mw"
max = 71.2

[power]
workload = "test=workload"
# the sustained part of the workload, after the cache is warm
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one aligned beat of 16 bytes, so the low address bits, the length, size and burst type are fixed; the top drives its own ports from constants"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "cfg_table_base[0]", "cfg_table_base[1]", "cfg_table_base[2]", "cfg_table_base[3]", "idx_data[49]", "idx_data[50]", "idx_data[51]", "idx_data[52]", "idx_data[53]", "idx_data[54]", "idx_data[55]", "idx_data[56]", "idx_data[57]", "idx_data[58]", "idx_data[59]", "idx_data[60]", "idx_data[61]", "idx_data[62]", "idx_data[63]", "test_mode"]
reason = "rlast of a single-beat read carries nothing; the table base is 16-byte aligned; index bits 63 to 49 are reserved and ignored; the front-end has no reset synchronizer for test_mode to hold"

# the update merge's age limit, timed at the top's ports
[[extra_bench]]
top = "ebp_merge_age_tb"
files = ["rtl/mem/ebp_ram_256x64.sv", "rtl/mem/ebp_regfile_128x64.sv", "rtl/slice/*.sv", "rtl/top/*.sv", "tests/common/ebp_check_pkg.sv", "tests/common/ebp_check_memory.sv", "tests/merge_age/ebp_merge_age_tb.sv"]
inc = ["tests/common"]
plusargs = ["+ar_delay=0", "+ar_delay=40"]
