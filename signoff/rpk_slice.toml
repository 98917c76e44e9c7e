include = "signoff/rpk_slice.limits.toml"
design = "designs/rpk_slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rpk_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[mode]]
name = "func"
sdc = ["constraints/rpk_slice.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rpk_slice.sdc"]
vars = { mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rpk_slice.sdc"]
vars = { mode = "mbist" }

# Port budgets and drivers beside the locked limits; derived in the specification, Timing budgets
[[timing.port]]
name = ["clk", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_valid", "in_first", "in_data*", "in_key*", "in_mask*", "out_ready", "in_ready", "out_valid", "out_data*", "out_lane_valid*", "out_slot*", "out_group*", "out_record*"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "asg_*", "perm_*", "s2i_*", "bist_run"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["key_*", "s2o_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.55]
load_ff = 4

[[timing.port]]
name = ["tk_*"]
output_ns = [0.0, 0.60]
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock mux, reset bypass or other test-only logic; test_mode stands in its port list so that every slice and the top share one test interface"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
