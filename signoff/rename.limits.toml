# Seacoast-REN register rename block: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 2.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["decode_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["dispatch_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.440]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_uops_per_cycle"
min = 10.0

[[goal]]
figure = "bench_max_decode_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_flush_latency_cycles"
max = 9

# Outline stated at RTL freeze: 46% utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 35304
