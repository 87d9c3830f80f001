kind = "block"
kit = "asap7"
cells = 72000

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.5
macro_mw.fakeram_256x128 = 6.0

[[goal]]
figure = "bench_updates_per_kcycle"
min = 850

# Outline at RTL freeze: 190.134 x 135.810 um, 63% routed utilization at 1.40:1
[[goal]]
figure = "die_area_um2"
max = 25830
