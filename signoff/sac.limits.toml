# Self-attention classifier macro: the specification's limits
kind = "block"
kit = "asap7"
cells = 102000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "obj_*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_event_interval_cycles"
max = 280

[[goal]]
figure = "bench_max_latency_cycles"
max = 560

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline: 54% utilization of the routed area of release 1.0 (17,979 um2 of
# cells, taps and memories in run eco-6), a 2:1 die with a 2.16 um core margin
# (265.14 by 132.57 um, 35,150 um2).
[[goal]]
figure = "die_area_um2"
max = 35200
