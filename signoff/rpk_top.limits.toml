kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.83334
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 1.66667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["pb*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["ws_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_cycles_per_warp"
max = 4.0

[[goal]]
figure = "bench_mbist_cycles"
max = 11999

# Outline at RTL freeze: two slice rows of 89.688 um, the upright key queue bar,
# 12 um channels, a row of port buffers along the north and south edges, and a
# width of 1.4 times the height.
[[goal]]
figure = "die_area_um2"
max = 113000
