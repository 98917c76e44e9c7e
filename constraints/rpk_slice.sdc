# rpk_slice constraints, in ps and fF

# Mode: func, shift or mbist, from the Tcl variable mode or else from
# SIGNOFF_MODE in the environment
if {![info exists mode]} {
    set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
}
if {$mode ni {func shift mbist}} {
    error "rpk_slice.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# clk
# In shift the top's clock mux hands the slice test_clk on the same pin.
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 833.34 [get_ports clk]
}
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is static low in func and mbist, so shift paths are timed only in
# shift, where it is left free for the clock gates' test enable.
if {$mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The banks have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, as derived in the Maconel-RPK specification, Budgets, from
# what the routed top takes. They count from the mean clock arrival at the
# slice's registers. The top's layout stages hold each port to them.
set outside [at_mean_arrival clk]

# Processing block, passed straight through the top's port buffers. An input
# may change 25 ps before the reference register's clock at FF: the top's
# registers are clocked some 15 ps before the slice's, and its inputs pass
# only a port buffer, so hold is met inside the slice.
set pb_inputs [get_ports {in_valid in_first in_data* in_key* in_mask* out_ready}]
set pb_outputs [get_ports {in_ready out_valid out_data* out_lane_valid* out_slot* out_group* out_record*}]
set_input_delay {*}$outside -max 370 $pb_inputs
set_input_delay {*}$outside -min -25 $pb_inputs
set_output_delay {*}$outside -max 390 $pb_outputs
set_output_delay {*}$outside -min 0 $pb_outputs

# Spine, from top registers
set spine_inputs [get_ports {rst_n asg_* perm_* s2i_* bist_run}]
set_input_delay {*}$outside -max 470 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Spine, to top registers
set spine_outputs [get_ports {key_* s2o_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 575 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Taken beats also feed the top's credit counters and permissions in the same cycle.
set taken_outputs [get_ports {tk_*}]
set_output_delay {*}$outside -max 600 $taken_outputs
set_output_delay {*}$outside -min 0 $taken_outputs

# Test. In shift, scan_en crosses the top's buffer tree to every slice,
# which takes about 1 ns after the top's 4 ns.
set test_inputs [get_ports {scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 5250 $test_inputs
    set_output_delay {*}$outside -max 4250 $test_outputs
} else {
    set_input_delay {*}$outside -max 450 $test_inputs
    set_output_delay {*}$outside -max 450 $test_outputs
}
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -min 0 $test_outputs
