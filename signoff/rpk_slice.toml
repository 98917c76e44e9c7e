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
input_ns = [-0.025, 0.37]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "asg_*", "perm_*", "s2i_*", "bist_run"]
input_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["key_*", "s2o_*", "bist_done", "bist_fail*"]
output_ns = [0.0, 0.575]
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
input_ns = [0.0, 5.25]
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

# Bad cases of the project's own checks, each planted in the copy's build.
# The placed DEFs are marked old, so that make never starts a layout run.

# Floorplan and scan targets
[[fault]]
name = "floorplan_slice"
build = "cp tests/cases/floorplan_bad/slice.def build/slice/3_3_placed.def && cp tests/cases/floorplan_bad/slice.v build/slice/synth.v"
command = "make -o build/slice/3_3_placed.def -o build/top/placed.def check-floorplan"
says = "FAIL: SLVT share: 14 of 24 cells"
needs = ["build/slice/3_3_placed.def", "build/slice/synth.v", "build/top/placed.def", "build/slice/rpk_slice.lef"]

# Routed layout: supply pin, wire, macro and constraints
[[fault]]
name = "layout_slice"
build = "mkdir -p build/slice/bad && make --eval 'plant: ; BAD_SOURCE=build/slice/6_final.odb BAD_OUT=build/slice/bad $(PNR) tests/cases/layout_bad/make_bad.tcl > build/slice/bad/make_bad.log 2>&1' plant && mv build/slice/bad/rpk_slice_bad.odb build/slice/6_final.odb && cp build/slice/bad/rpk_slice_bad.sdc constraints/rpk_slice.sdc"
command = "make -o build/slice/6_final.odb check-layout-slice"
says = "check_layout rpk_slice: 6 failures (unconstrained, unmatched, macros, supply, routing, drc)"
needs = ["build/slice/6_final.odb", "build/slice/6_final.spef", "build/slice/reports/finish.txt"]

# Scan shift through every chain: one cut, one pair swapped
[[fault]]
name = "scan_cut"
build = "python3 tests/cases/scan_bad/make_bad.py --mode cut --netlist build/slice/final.v --out build/slice/final_cut.v && mv build/slice/final_cut.v build/slice/final.v"
command = "make scan-slice"
says = "scan chain 3: no match"
needs = ["build/slice/final.v", "build/slice/reports/scan_chains.txt"]

[[fault]]
name = "scan_swap"
build = "python3 tests/cases/scan_bad/make_bad.py --mode swap --netlist build/slice/final.v --out build/slice/final_swap.v && mv build/slice/final_swap.v build/slice/final.v"
command = "make scan-slice"
says = "scan chain 5: measured 1375, stitch report 1475"
needs = ["build/slice/final.v", "build/slice/reports/scan_chains.txt"]

# Four-state reset: in_ready left unknown
[[fault]]
name = "fourstate_in_ready"
build = "python3 tests/cases/fourstate_bad/cut_driver.py build/slice/final.v in_ready build/slice/final_cut.v && mv build/slice/final_cut.v build/slice/final.v"
command = "make fourstate-slice"
says = "FOURSTATE FAIL: control outputs unknown after reset, first in_ready"
needs = ["build/slice/final.v"]

# Hand-off views in views/rpk_slice against those that make handoff writes
[[rebuilt]]
committed = "views/rpk_slice/rpk_slice.lef"
built = "build/handoff/rpk_slice/rpk_slice.lef"

[[rebuilt]]
committed = "views/rpk_slice/rpk_slice_*.sdc"
built = "build/handoff/rpk_slice/rpk_slice_*.sdc"

[[rebuilt]]
committed = "views/rpk_slice/rpk_slice_chains.txt"
built = "build/handoff/rpk_slice/rpk_slice_chains.txt"

[[rebuilt]]
committed = "views/rpk_slice/rpk_slice_spares.txt"
built = "build/handoff/rpk_slice/rpk_slice_spares.txt"
