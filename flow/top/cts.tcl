# Top clock trees, key queues on the register tree, then repair in func mode

source flow/top/corners.tcl
source flow/clock_tree.tcl
# Clocks propagated from the start: the SDC's ideal latencies before the tree
# would else stay on the slice pins.
load_corners $top_dir/5_placed.odb func 1
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file $top_dir/reports/cts.txt

# Key queues off the clock
# The tree builder would put the queues on a macro tree with the slices and
# clock them well ahead of the registers that they talk to. They wait
# outside and join the register tree once it stands. The slices stay on,
# so that the builder counts their own insertion delay from their models.
set core_net [mux_net u_core_clock_mux]
set queues [detach_macros $core_net $queue_cell]

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL -apply_ndr none -no_gate_clones

set leaves [lindex [tree_leaves $core_net] 1]
if {![llength $leaves]} {
    error "no leaf buffers under the core clock"
}
set report [open $report_file w]
set queue_pins [dict create]
foreach pair $queues {
    dict lappend queue_pins [lindex $pair 0] [lindex $pair 1]
}
set index 0
dict for {queue pins} $queue_pins {
    hang_macro $queue $pins $leaves BUFx12f_ASAP7_75t_SL queue_clock_buffer_$index $report
    incr index
}
close $report
detailed_placement

estimate_parasitics -placement

# Register clock pins of one clock, macros aside
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne $::queue_cell && $cell ne $::slice_cell} {
            lappend pins $pin
        }
    }
    return $pins
}

# Arrivals by sink group at SS
proc report_arrivals {title} {
    global report_file queue_cell slice_cell
    set core_pins [register_clock_pins clk]
    set axi_pins [register_clock_pins axi_clk]
    set queue_pins [get_pins -of_objects [get_cells -filter "ref_name==$queue_cell"] -filter "name==clk"]
    set slice_pins [get_pins -of_objects [get_cells -filter "ref_name==$slice_cell"] -filter "name==clk"]
    set report [open $report_file a]
    puts $report "\n$title, late arrival at SS (ps)"
    puts $report [format "  core registers %6d  mean %6.1f" [llength $core_pins] [mean_arrival $core_pins]]
    puts $report [format "  AXI registers  %6d  mean %6.1f" [llength $axi_pins] [mean_arrival $axi_pins]]
    puts $report [format "  key queues     %6d  mean %6.1f" [llength $queue_pins] [mean_arrival $queue_pins]]
    foreach pin $slice_pins {
        puts $report [format "  slice pin %-12s %6.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    close $report
}

# AXI tree delayed to the core tree
# clk and axi_clk are timed as synchronous, so the small AXI tree waits at
# its root until its registers are clocked with the core registers. The
# chain is of the core tree's own buffer, so that it scales with the tree
# from corner to corner. A first chain of four measures the delay of a
# stage, and each later round closes half of what is left. The first stages
# drive the whole tree and measure short, so a round that closed more
# overshot by 50 ps.
set axi_net [mux_net u_axi_clock_mux]
set step 0.0
set report [open $report_file a]
for {set round 0} {$round < 8} {incr round} {
    set core_mean [mean_arrival [register_clock_pins clk]]
    set axi_mean [mean_arrival [register_clock_pins axi_clk]]
    set gap [expr {$core_mean - $axi_mean}]
    puts $report [format "AXI tree, round %d: core %.1f ps, AXI %.1f ps" $round $core_mean $axi_mean]
    if {$gap < 10.0} break
    set count [expr {$step > 0.0 ? max(1, int(0.5 * $gap / $step)) : 4}]
    delay_loads $axi_net [net_loads $axi_net] BUFx12f_ASAP7_75t_SL $count axi_delay_$round
    detailed_placement
    estimate_parasitics -placement
    set step [expr {([mean_arrival [register_clock_pins axi_clk]] - $axi_mean) / $count}]
}
close $report

report_arrivals "Trees as built, AXI tree delayed"
report_clock_skew -digits 1 >> $report_file

# Slice clock arrival (flow/top/slice_clock.tcl)
# The tree builder leaves each slice pin where the insertion delay of the
# slice's model happens to put it, from one layout to the next. Each slice
# pin therefore gets a driver of its own, fed from the net above the leaf
# buffer that drove it, with whole stages ahead of it where the gap is
# large, sized on the placement estimate. That estimate read the slices'
# offsets up to 4 ps later than extraction, 2.2 ps on average, on the trial
# layouts, so the stage aims 2 ps past the target, and the routed trim
# (flow/top/route_clock.tcl) sizes the cells again on extracted parasitics.
source flow/top/slice_clock.tcl
set aim [expr {$slice_clock_offset + 2.0}]
set inner_late [slice_inner_late]
set reference [top_reference]
set report [open $report_file a]
puts $report [format "\nSlice clock arrival, target %.1f ps after %s at SS (reference register %.1f ps inside the slice), %.1f ps on the placement estimate" \
    $slice_clock_offset $reference $inner_late $aim]
close $report
report_slice_clock $report_file "As the tree builder left it" $reference $inner_late

# A buffer of one's own on a load pin, beside it, fed from the input net of
# the buffer that drove it; that buffer goes if nothing else is left on it.
proc own_driver {iterm master_name name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[[$iterm getInst] getName]: its clock pin is not driven by a buffer"
    }
    set source [[$driver findITerm A] getNet]
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set own [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $own
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $own
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $buffer
}

# Exactly count stages of one master between a slice's source net and its
# driver, beside the driver
proc set_stages {slice count master_name} {
    global sources
    set block [ord::get_db_block]
    set input [[slice_clock_driver $slice] findITerm A]
    foreach inst [slice_clock_stages $slice] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [dict get $sources $slice]
    set master [[ord::get_db] findMaster $master_name]
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master slice_clock_${slice}_stage_$index]
        set next [odb::dbNet_create $block slice_clock_${slice}_stage_net_$index]
        $next setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        [$buffer findITerm Y] connect $next
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $input disconnect
        $input connect $next
    }
}

set block [ord::get_db_block]
set sources {}
foreach slice $slice_instances {
    set driver [own_driver [[$block findInst $slice] findITerm clk] $slice_clock_stage slice_clock_$slice]
    dict set sources $slice [[$driver findITerm A] getNet]
}
estimate_parasitics -placement
# The stage delay, measured on one stage at each slice
set before [slice_offsets $reference $inner_late]
foreach slice $slice_instances {
    set_stages $slice 1 $slice_clock_stage
}
estimate_parasitics -placement
set after [slice_offsets $reference $inner_late]
# Both whole numbers of stages around the gap, each with the best sizes of
# its driver and stages
set update {estimate_parasitics -placement}
foreach slice $slice_instances {
    set step [expr {max([dict get $after $slice] - [dict get $before $slice], 2.0)}]
    set whole [expr {max(0, int(floor(($aim - [dict get $before $slice]) / $step)))}]
    set best {}
    foreach count [list $whole [expr {$whole + 1}]] {
        set_stages $slice $count $slice_clock_stage
        set driver [slice_clock_driver $slice]
        set gap [size_for_offset $slice [list $driver] $aim $reference $inner_late $update]
        set stage_name $slice_clock_stage
        if {$count > 0} {
            size_for_offset $slice [slice_clock_stages $slice] $aim $reference $inner_late $update
            set gap [size_for_offset $slice [list $driver] $aim $reference $inner_late $update]
            set stage_name [[[lindex [slice_clock_stages $slice] 0] getMaster] getName]
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $count $stage_name [[$driver getMaster] getName]]
        }
    }
    lassign $best gap count stage_name driver_name
    set_stages $slice $count $stage_name
    [slice_clock_driver $slice] swapMaster [[ord::get_db] findMaster $driver_name]
}
detailed_placement
estimate_parasitics -placement
report_slice_clock $report_file "Each slice with its own driver, on the placement estimate" $reference $inner_late

# test_mode buffer
# Repair leaves nets under case analysis alone, and test_mode is held in every
# mode. One buffer by the die centre drives the four slices' pins, and the
# port keeps the clock muxes beside it.
set test_net [[[$block findInst [lindex $slice_instances 0]] findITerm test_mode] getNet]
set slice_test_pins {}
set x_sum 0
set y_sum 0
foreach iterm [$test_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_cell} {
        lappend slice_test_pins $iterm
        lassign [$iterm getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
    }
}
set test_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] test_mode_buffer]
set test_slices [odb::dbNet_create $block test_mode_slices]
[$test_buffer findITerm A] connect $test_net
[$test_buffer findITerm Y] connect $test_slices
[$test_buffer findITerm VDD] connect [$block findNet VDD]
[$test_buffer findITerm VSS] connect [$block findNet VSS]
foreach iterm $slice_test_pins {
    $iterm disconnect
    $iterm connect $test_slices
}
$test_buffer setLocation [expr {$x_sum / [llength $slice_test_pins]}] [expr {$y_sum / [llength $slice_test_pins]}]
$test_buffer setPlacementStatus PLACED
detailed_placement

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $report_file a]
puts $report "\nAfter repair, func mode"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report
report_arrivals "After repair"
report_clock_skew -digits 1 >> $report_file

write_db $top_dir/6_1_cts.odb
