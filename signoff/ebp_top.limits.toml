kind = "block"
kit = "asap7"

# twice the planned 10,000 cells of the top's own logic
cells = 20000

[limits]
# top share of the 3% rail drop
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode, core_clk at 1.2 GHz, the LPDDR5X-9600 controller clock at 1:8
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in func
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.42]

# index stream, pooled output and the rest
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the workload run
[[goal]]
figure = "bench_indices_per_clock"
min = 0.95

# workload conditions
[[goal]]
figure = "bench_hit_percent"
max = 90.0

[[goal]]
figure = "bench_memory_latency_cycles"
min = 64

# outline of the 1.2 GHz grade: partitions at their starting utilization, 12 um channels,
# the 36 um east strip with the monitor keep-out and 8 um port-buffer margins,
# at most 4% above the 121,900 um2 of the 1.067 GHz grade
[[goal]]
figure = "die_area_um2"
max = 126780
