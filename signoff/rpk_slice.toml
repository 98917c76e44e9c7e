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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
