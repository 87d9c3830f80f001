kind = "block"
kit = "asap7"
cells = 56000

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "tap", "shift"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["pipe_*", "res_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "tap", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "bench_hot_slice_updates_per_kcycle"
min = 850
