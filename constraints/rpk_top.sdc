# rpk_top constraints, in ps and fF

# Mode: func, shift or mbist, from the Tcl variable mode or else from
# SIGNOFF_MODE in the environment
if {![info exists mode]} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$mode ni {func shift mbist}} {
    error "rpk_top.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Clocks
# clk is set to exactly half of axi_clk's period, so that the timer pairs
# every second clk edge with an axi_clk edge instead of edges 0.01 ps apart.
if {$mode eq "shift"} {
    create_clock -name test_clk -period 10000 [get_ports test_clk]
    set core_clock test_clk
    set axi_clock test_clk
} else {
    create_clock -name clk -period 833.335 [get_ports clk]
    create_clock -name axi_clk -period 1666.67 [get_ports axi_clk]
    set core_clock clk
    set axi_clock axi_clk
}
# Ideal clocks before the tree
# The slice models count the slice's own clock tree, about 235 ps at SS, into
# every arc, so until the top's tree is built its registers are given that
# latency and the slice pins none. The propagated clocks replace both.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 235 [all_clocks]
    set_clock_latency 0 [get_pins u_slice*/clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock muxes
# test_mode is static: 1 in shift, where test_clk replaces clk and axi_clk,
# 0 otherwise, so the timer sees one clock behind each mux.
set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]

# Scan enable
# scan_en is static low in func and mbist, so shift paths are timed only in
# shift, where it is left free for the clock gates' test enable.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The key queues have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Resets
# rst_n and axi_rst_n are asynchronous. They reach the asynchronous pins of
# their synchronizers, rst_n also the reset of the warp scheduler port's gate
# flop u_ws_gate, and both, through the synchronizers' asynchronous outputs,
# the gates that close the ready and valid outputs. All of these paths get the
# same bound of 800 ps for recovery instead of a budget.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 800 -from $reset_inputs
# No hold check on an asynchronous input, since the synchronizers retime its
# release. This also drops the removal check of u_ws_gate. That is safe because
# its D, core_open, stays 0 (the reset value) for the first two core clock
# edges after rst_n rises, so a removal miss leaves the flop in its reset state.
set_false_path -hold -from $reset_inputs

# Port budgets count from the mean clock arrival at the registers.
set core_outside [at_mean_arrival $core_clock]
set axi_outside [at_mean_arrival $axi_clock]

# Processing blocks, north and south
set pb_inputs [get_ports {pb?_in_valid pb?_in_first pb?_in_data* pb?_in_key* pb?_in_mask* pb?_out_ready}]
set pb_outputs [get_ports {pb?_in_ready pb?_out_valid pb?_out_data* pb?_out_lane_valid* pb?_out_slot* pb?_out_group* pb?_out_record*}]
set_input_delay {*}$core_outside -max 330 $pb_inputs
set_input_delay {*}$core_outside -min 0 $pb_inputs
set_output_delay {*}$core_outside -max 330 $pb_outputs
set_output_delay {*}$core_outside -min 0 $pb_outputs

# Warp scheduler, east
set ws_inputs [get_ports {ws_rel_valid ws_rel_entry* ws_flush_valid ws_done_ready ws_drop_ready}]
set ws_outputs [get_ports {ws_rel_ready ws_flush_ready ws_done_valid ws_done_entry* ws_done_key* ws_done_count* ws_drop_valid}]
set_input_delay {*}$core_outside -max 420 $ws_inputs
set_input_delay {*}$core_outside -min 0 $ws_inputs
set_output_delay {*}$core_outside -max 420 $ws_outputs
set_output_delay {*}$core_outside -min 0 $ws_outputs

# AXI4-Lite, west
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 830 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 830 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Test, west
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 $test_inputs
    set_output_delay {*}$core_outside -max 4000 $test_outputs
} else {
    set_input_delay {*}$core_outside -max 200 $test_inputs
    set_output_delay {*}$core_outside -max 200 $test_outputs
}
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -min 0 $test_outputs
