kind = "block"
kit = "asap7"
cells = 116000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "bench_slice_cycles_per_warp"
max = 16.0

# Outline at RTL freeze: 62% utilization gives a slice of 185.160 x 89.688 um.
[[goal]]
figure = "die_area_um2"
max = 16607
