include = "signoff/rpk_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "rpk_slice"
lef = "build/slice/rpk_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/rpk_slice_ss.lib", fast = "build/slice/rpk_slice_ff.lib", typical = "build/slice/rpk_slice_tt.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rpk_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]
lib = "build/views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/rpk_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]
lib = "build/views/fakeram_256x128.lib"

[[mode]]
name = "func"
sdc = ["constraints/rpk_top.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rpk_top.sdc"]
vars = { mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rpk_top.sdc"]
vars = { mode = "mbist" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
