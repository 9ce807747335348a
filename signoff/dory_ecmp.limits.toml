kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.709

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# ports by interface
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "down_*"
modes = ["func"]
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# throughput and fixed latencies
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.6

[[goal]]
figure = "bench_max_uncontended_latency_cycles"
max = 16

[[goal]]
figure = "bench_max_rewrite_latency_cycles"
max = 5

# outline fixed at RTL freeze: 632.016 x 351.000 um, 1.80:1
[[goal]]
figure = "die_area_um2"
min = 221800
max = 221840
