kind = "block"
kit = "asap7"
cells = 24000
[limits]
ir_drop_pct = 1.8
[routing]
top_layer = "M7"
top_supply_layer = "M9"
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1198
uncertainty_ns = [0.008, 0.034]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]
[[timing.port]]
name = ["core_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
[[goal]]
figure = "bench_push_rate"
min = 1.0
[[goal]]
figure = "bench_pop_rate"
min = 1.0
[[goal]]
figure = "bench_steal_rate"
min = 1.0
[[goal]]
figure = "bench_steal_latency"
max = 16
[[goal]]
figure = "die_area_um2"
max = 74840
