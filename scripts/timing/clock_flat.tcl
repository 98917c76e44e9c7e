# Clock latency of the flat design at one corner, by level

source scripts/timing/flat_design.tcl
source scripts/timing/latency.tcl
set mode func
if {$propagated} {
    set clock_tree_built 1
}
read_sdc $top_sdc

# Sinks of the top, by clock, and of each slice
proc top_pins {pins} {
    lmap pin $pins { expr {[string match u_slice* [get_full_name $pin]] ? [continue] : $pin} }
}
set top_sinks {}
foreach clock {clk axi_clk} {
    dict set top_sinks "top flops ($clock)" [top_pins [all_registers -clock $clock -clock_pins -edge_triggered]]
}
dict set top_sinks "key queue clk pins" [top_pins [dict get [clock_sinks] memories]]
dict set top_sinks "slice clk pins" [get_pins [lmap slice $slice_instances { string cat $slice /clk }]]
foreach slice $slice_instances {
    set slice_sinks($slice) [clock_sinks $slice/]
}

# Without a tree in the top, its clk net is one wire to thousands of pins,
# which gives nonsense at the slices. The slices are then timed from their
# root buffers with the root slew of the slice-alone report, and the top's
# sinks are left ideal.
set slice_report $flat_dir/clock_slice_$corner.txt
if {$propagated} {
    set_propagated_clock [all_clocks]
    set clock_state "propagated from the top's clock ports"
} else {
    set root_slew ""
    if {[file readable $slice_report]} {
        set handle [open $slice_report]
        regexp {root slew ([0-9.]+) ps} [read $handle] -> root_slew
        close $handle
    }
    if {$root_slew eq ""} {
        error "clock report: no root slew in $slice_report"
    }
    set roots {}
    foreach slice $slice_instances {
        lappend roots {*}[get_pins -of_objects [get_nets $slice/clk] -filter "is_hierarchical == 0"]
    }
    create_clock -name clk -period [get_property [get_clocks clk] period] $roots
    set_propagated_clock [get_clocks clk]
    set_assigned_transition $root_slew $roots
    set clock_state "ideal in the top, which has no tree yet; each slice from its root buffer, with a root slew of $root_slew ps"
}

set report_file $flat_dir/clock_flat_$corner.txt
set report [open $report_file.new w]
puts $report "rpk_top flat clock, mode func, corner $corner"
puts $report "top netlist $top_netlist, parasitics $top_parasitics"
puts $report "slice netlist $slice_netlist, parasitics $slice_spef"
puts $report "clocks $clock_state"
puts $report "late arrivals of the rising edge in ps, with the 5% late derate"
puts $report ""

# Top
puts $report [latency_header]
dict for {label pins} $top_sinks {
    if {$propagated} {
        puts $report [latency_row $label [latencies $pins]]
    } else {
        puts $report [format "  %-34s %6d %8s" $label [llength $pins] ideal]
    }
}
puts $report ""

# Slices, from the top's clk port once the top has a tree, and through each
# slice from its clk pin
set slice_flops {}
set from_port {}
set through {}
foreach slice $slice_instances {
    set entry [expr {$propagated ? [get_property [get_pins $slice/clk] arrival_max_rise] : 0.0}]
    foreach {kind label} {flops flops memories "bank clock pins"} {
        set pins [dict get $slice_sinks($slice) $kind]
        lappend from_port [latency_row "$slice $label" [latencies $pins]]
        lappend through [latency_row "$slice $label" [latencies $pins $entry]]
    }
    lappend slice_flops {*}[latencies [dict get $slice_sinks($slice) flops]]
}
if {$propagated} {
    puts $report "From the top's clk port"
    puts $report [latency_header]
    puts $report [join $from_port "\n"]
    puts $report [latency_row "all slice flops" $slice_flops]
    puts $report ""
}
puts $report [expr {$propagated ? "Through each slice, from its clk pin" : "Through each slice, from its root buffer"}]
puts $report [latency_header]
puts $report [join $through "\n"]
puts $report ""

# Across the levels
set slice_mean [expr {[tcl::mathop::+ {*}$slice_flops] / double([llength $slice_flops])}]
if {$propagated} {
    set top_flops [latencies [dict get $top_sinks "top flops (clk)"]]
    set top_mean [expr {[tcl::mathop::+ {*}$top_flops] / double([llength $top_flops])}]
    set all [concat $top_flops $slice_flops]
    puts $report [format "across the levels: slice flops %.1f ps after the top's clk flops on average, spread over all clk flops %.1f ps" \
        [expr {$slice_mean - $top_mean}] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
} else {
    puts $report [format "across the levels: to balance the two, a top tree must reach the slices' clk pins %.1f ps before the top's clk flops" \
        $slice_mean]
}
puts $report ""
close $report

# The timer's own figures, for the slices alone while the top is ideal
set clocks [expr {$propagated ? [all_clocks] : [get_clocks clk]}]
report_clock_skew -setup -clock $clocks -digits 1 >> $report_file.new
report_clock_skew -hold -clock $clocks -digits 1 >> $report_file.new
report_clock_latency -clock $clocks -digits 1 >> $report_file.new
file rename -force $report_file.new $report_file
