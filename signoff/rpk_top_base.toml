include = "signoff/rpk_top.limits.toml"
design = "designs/rpk_top_base.json"
patience = 3

# axi_clk is edge-aligned with every second rising edge of clk, and the SDC
# times the paths between them as synchronous (specification, Clocks and modes).
related_clocks = [["axi_clk", "clk"]]

# The base layers of release 1.2, synthesized with layout revision 0x01 (ID
# 0x52504B01). The released top (rpk_top) is these layers with the revision
# set by a metal-only ECO; the hand-off views come from it.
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

# A bench of one long run that carries COMPLETED past bit 20, which the main
# bench's 40 s cannot reach (specification, Verification). It counts for the
# coverage and mutant checks, but not at a release.
[[extra_bench]]
top = "rpk_count_tb"
files = ["tb/models/rpk_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/rpk_count_tb.sv"]
plusargs = ["+test=completed"]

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

# Port budgets and drivers beside the locked limits; derived in the specification, Timing budgets
[[timing.port]]
name = ["clk", "axi_clk", "test_clk", "rst_n", "axi_rst_n", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pb*", "ws_*", "s_axi_*", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["pb*"]
modes = ["shift"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = ["ws_*"]
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[allow]]
what = "latch"
names = ["scan_lockup_32"]
reason = "lockup latch in scan chain 32 between the AXI4-Lite flops and the core flops, open while test_clk is low, so that the hand-over between the two clock trees holds in shift"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "AXI4-Lite inputs that no register needs: the byte address below the word, the protection type, and the upper half of the write data with its strobes, since no writable register bit lies above bit 15 (interface, AXI4-Lite), and awprot and arprot are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_sync.u_first", "u_core_sync.u_second"]
reason = "asynchronous core reset pin, asserted at once and released through its two-flop synchronizer on the core clock"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_sync.u_first", "u_axi_sync.u_second"]
reason = "asynchronous AXI4-Lite reset pin, asserted at once and released through its two-flop synchronizer on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ws_gate"]
reason = "gate flop of the warp scheduler port by the east pins: the core reset pin clears it at once, so that a reset closes every ws_ ready in the same instant as the synchronizer's output closes the other ports (specification, Resets). Its D is core_open, the inverted output of the core reset synchronizer u_core_sync, which stays 0, the flop's reset value, for the first two core clock edges after rst_n rises; a recovery or removal miss at the release therefore leaves the flop in its reset state, and it opens on the third edge from a synchronized D. Not a synchronizer chain, so taken on this reason; the bench's core_reset and mbist_traffic runs test the assertion and the opening."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Bad cases of the project's own checks, each planted in the copy's build.
# The placed DEFs are marked old, so that make never starts a layout run.

# Floorplan and scan targets
[[fault]]
name = "floorplan_top"
build = "cp tests/cases/floorplan_bad/top.def build/top/placed.def && cp tests/cases/floorplan_bad/rpk_slice.lef build/slice/rpk_slice.lef"
command = "make -o build/slice/3_3_placed.def -o build/top/placed.def check-floorplan"
says = "FAIL: keep-out: 24.0 x 24.0 um at (250.00, 42.00), cells inside 1, nets inside 1"
needs = ["build/slice/3_3_placed.def", "build/slice/synth.v", "build/top/placed.def", "build/slice/rpk_slice.lef"]

# MBIST of the routed netlist: a bank's fail bit tied low, and an egress data bit
[[fault]]
name = "mbist_fail_bit"
build = "python3 scripts/mbist/tie_net.py --netlist build/top/final.v --fail-bit 2 5 --out build/top/final_tied.v && mv build/top/final_tied.v build/top/final.v"
command = "make -f scripts/mbist/mbist.mk TOP_FINAL=build/top mbist-routed"
says = "slices slice2.bank5: reads pass, expected FAIL"
needs = ["build/slice/final.v", "build/top/final.v"]

[[fault]]
name = "mbist_record_bit"
build = "python3 scripts/mbist/tie_net.py --netlist build/top/final.v --output 'pb0_out_data[40]' --out build/top/final_tied.v && mv build/top/final_tied.v build/top/final.v"
command = "make -f scripts/mbist/mbist.mk TOP_FINAL=build/top mbist-routed"
says = "pb0_out position 0 (entry 1 lane 0 record 0)"
needs = ["build/slice/final.v", "build/top/final.v"]

# Scan shift through all 40 chains, with chain 3 of the slice cut
[[fault]]
name = "scan_cut"
build = "python3 tests/cases/scan_bad/make_bad.py --mode cut --netlist build/slice/final.v --out build/slice/final_cut.v && mv build/slice/final_cut.v build/slice/final.v"
command = "make TOP_FINAL=build/top scan-top"
says = "scan chain 27: no match"
needs = ["build/slice/final.v", "build/slice/reports/scan_chains.txt", "build/top/final.v", "build/top/reports/scan_chains.txt"]

# Four-state reset, with in_ready of the slice left unknown
[[fault]]
name = "fourstate_in_ready"
build = "python3 tests/cases/fourstate_bad/cut_driver.py build/slice/final.v in_ready build/slice/final_cut.v && mv build/slice/final_cut.v build/slice/final.v"
command = "make TOP_FINAL=build/top fourstate-top"
says = "FOURSTATE FAIL: control outputs unknown after reset, first pb0_in_ready"
needs = ["build/slice/final.v", "build/top/final.v"]
