kind = "block"
kit = "asap7"

# twice the planned 24,000 cells
cells = 48000

[limits]
# partition share of the 3% rail drop
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# macro power for IR analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64 = 4.0

# 1.2 GHz, the LPDDR5X-9600 controller clock at 1:8
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline of the 1.2 GHz grade: set by 52% starting utilization of its own netlist,
# and at most 4% above the 18,300 um2 of the 1.067 GHz grade
[[goal]]
figure = "die_area_um2"
max = 19030
