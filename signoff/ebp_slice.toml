include = "signoff/ebp_slice.limits.toml"
design = "designs/ebp_slice.json"

[files]
synth = "build/ebp_slice/synth/ebp_slice.v"
def = "build/ebp_slice/flow/results/asap7/ebp_slice/base/6_final.odb.def"
gds = "build/ebp_slice/flow/results/asap7/ebp_slice/base/6_final.gds"

# the kit's fakeregfile model has other ports than its views
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# memories of the rest of the top, which the bench runs around this partition
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ebp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebp_slice.shift.sdc"]

# port budgets, round 1 of release 1.4 (the chapter Port budgets)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.45]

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

# release 1.3: a slice's share of the top's goal, 10% below release 1.2's 107.6 mW
[[goal]]
figure = "power_mw"
max = 96.7

[power]
workload = "test=workload"
# the sustained part of the workload, after the cache is warm
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer, which is all that test_mode holds; the port is kept so that every level has the same scan ports"
