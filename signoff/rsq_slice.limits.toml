kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 1.0
fakeram7_256x32 = 0.6

[[goal]]
figure = "bench_egress_gbps"
min = 435.0

[[goal]]
figure = "die_area_um2"
max = 37510.0
