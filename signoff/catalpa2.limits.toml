kind = "block"
kit = "asap7"

# ceiling at twice the planned 51,400 synthesized cells of two cores
cells = 103000

# 3% of the supply at 1.25 times the workload's power; static drop scales with current
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram access power at one access a cycle, added to each instance
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeregfile_64x64 = 0.8
fakeregfile_32x46 = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# west stream, parser adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# east stream, traffic manager across the spine
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 10

# north edge, and every port in shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every header leaves exactly 80 cycles after it enters
[[goal]]
figure = "bench_latency_min_cycles"
min = 80
max = 80

[[goal]]
figure = "bench_latency_max_cycles"
min = 80
max = 80

# one header every 64/CORES cycles, 32 with two cores
[[goal]]
figure = "bench_header_interval_cycles"
max = 32

