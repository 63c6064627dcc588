kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["ld*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["rl_*", "wt_*"]
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_load_bytes_per_cycle"
min = 64.0

[[goal]]
figure = "bench_stores_per_cycle"
min = 1.0

[[goal]]
figure = "load_latency_cycles"
value = "max(bench_load_latency_q0_cycles, bench_load_latency_q1_cycles, bench_load_latency_q2_cycles, bench_load_latency_q3_cycles)"
max = 7

[[goal]]
figure = "load_latency_spread_cycles"
value = "max(bench_load_latency_q0_cycles, bench_load_latency_q1_cycles, bench_load_latency_q2_cycles, bench_load_latency_q3_cycles) - min(bench_load_latency_q0_cycles, bench_load_latency_q1_cycles, bench_load_latency_q2_cycles, bench_load_latency_q3_cycles)"
max = 0

[[goal]]
figure = "die_area_um2"
max = 82200
