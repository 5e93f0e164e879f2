include = "signoff/ebp_top.limits.toml"
design = "designs/ebp_top.json"

[files]
synth = "build/ebp_top/synth/ebp_top.v"
def = "build/ebp_top/flow/results/asap7/ebp_top/base/6_final.odb.def"
gds = "build/ebp_top/flow/results/asap7/ebp_top/base/6_final.gds"

# hardened partitions, with a timing view of each corner from their own layouts
[[macro]]
name = "ebp_frontend"
lef = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/ebp_frontend.lef"
gds = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/6_final.gds"
lib = { slow = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/ebp_frontend_slow.lib", typical = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/ebp_frontend_typical.lib", fast = "build/ebp_frontend/flow/results/asap7/ebp_frontend/base/ebp_frontend_fast.lib" }

[[macro]]
name = "ebp_slice"
lef = "build/ebp_slice/flow/results/asap7/ebp_slice/base/ebp_slice.lef"
gds = "build/ebp_slice/flow/results/asap7/ebp_slice/base/6_final.gds"
lib = { slow = "build/ebp_slice/flow/results/asap7/ebp_slice/base/ebp_slice_slow.lib", typical = "build/ebp_slice/flow/results/asap7/ebp_slice/base/ebp_slice_typical.lib", fast = "build/ebp_slice/flow/results/asap7/ebp_slice/base/ebp_slice_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# the kit's fakeregfile models have other ports than their views
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ebp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ebp_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

# register crossing
# The payload entry comes first, because the first entry whose names match takes a crossing.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_*", "u_regs.response_*"]
reason = "payload of the handshake, loaded before the request rises and held until the acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_regs.acknowledge*", "u_regs.core_ready*"]
reason = "four-phase request and acknowledge, and the core reset state, each through a two-flop synchronizer"

# core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset into the asynchronous-assert synchronizer and the two-flop synchronizer of both edges"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in shift test_mode holds both synchronizer outputs inactive, so the reset reaches no shifting register"

# scan data in func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_frontend.scan_in", "u_slice_*.scan_in"]
modes = ["func"]
reason = "in func scan_en holds every scan flop on its functional input, so scan_in reaches no register's data; the functional constraints cut its setup for that reason, which makes it an untimed input here, and the mode shift times it at 10 ns"

# release 1.3: at least 10% below release 1.2's 513.4 mW at the workload, each partition
# counted with its own run
[[goal]]
figure = "power_mw"
max = 462.0

[power]
workload = "test=workload"
# the sustained part of the workload, after the cache is warm
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one aligned beat of 16 bytes, so the low address bits, the length, size and burst type are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave decodes haddr[11:0] only, as selected by hsel; hburst and hprot are ignored; htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave serves alike"

# the read address register slice against a memory whose axi_arready waits for axi_arvalid
[[extra_bench]]
top = "ebp_read_ready_tb"
files = ["tests/common/ebp_check_pkg.sv", "tests/read_ready/ebp_read_ready_tb.sv"]
inc = ["tests/common"]
plusargs = ["+ar_delay=0", "+ar_delay=1", "+ar_delay=0 +ar_spread=6"]
