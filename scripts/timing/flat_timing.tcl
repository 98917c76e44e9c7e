# Flat setup and hold of both levels in one mode at one corner

source scripts/timing/flat_design.tcl
set mode [setting MODE]
if {$propagated} {
    set clock_tree_built 1
}
read_sdc $top_sdc
if {$propagated} {
    set_propagated_clock [all_clocks]
    set clock_state "propagated"
} else {
    # Before the top's tree the SDC may give the slices' clk pins a latency of
    # their own, since the slice's Liberty model holds its clock tree. Here the
    # slice's registers are ideal like the top's, so that latency is removed.
    unset_clock_latency [get_pins [lmap slice $slice_instances { string cat $slice /clk }]]
    set clock_state "ideal, since the top has no clock tree yet"
}

# Each pin's level: a slice instance or the top
proc level_of {name} {
    if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
        return $slice
    }
    return top
}

# The levels that a path passes, in order, as in top>u_slice2. The timer's
# path points go bad after about a thousand paths in one session, so this
# serves the short lists only.
proc path_levels {path_end} {
    set levels {}
    foreach point [get_property $path_end points] {
        if {[catch {get_property $point pin} pin]} {
            return unknown
        }
        set level [level_of [get_full_name $pin]]
        if {[lindex $levels end] ne $level} {
            lappend levels $level
        }
    }
    return [join $levels >]
}

# Endpoints with negative slack, each with its worst slack
proc failing_ends {delay {through {}}} {
    set options [list -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $through]} {
        lappend options -through $through
    }
    set ends {}
    foreach path_end [find_timing_paths {*}$options] {
        set slack [get_property $path_end slack]
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$slack < 0 && (![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint])} {
            dict set ends $endpoint $slack
        }
    }
    return $ends
}

proc path_line {path_end} {
    format "  %8.1f  %-22s %s -> %s" [get_property $path_end slack] [path_levels $path_end] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Boundary pins of the slice instances, for paths across the boundary
set boundary [get_pins [lmap slice $slice_instances { string cat $slice /* }]]

lassign [parasitic_gaps] missing partial

# Unconstrained endpoints
set unconstrained_file $flat_dir/logs/unconstrained_${mode}_$corner.txt
check_setup -unconstrained_endpoints -verbose > $unconstrained_file
set handle [open $unconstrained_file]
set unconstrained_text [read $handle]
close $handle
set unconstrained_count 0
set unconstrained_pins {}
set listing 0
foreach line [split $unconstrained_text "\n"] {
    if {[string match -nocase "*unconstrained*" $line]} {
        set listing 1
        if {[regexp {(\d+) unconstrained} $line -> count]} {
            incr unconstrained_count $count
        } else {
            incr unconstrained_count
        }
    } elseif {$listing && [string match " *" $line] && [string trim $line] ne ""} {
        lappend unconstrained_pins [string trim $line]
    }
}

# The timer lists an input port that drives nothing among its endpoints,
# although no path ends there, so those are counted apart. The count and the
# list must agree, or the output was not understood.
if {[llength $unconstrained_pins] != $unconstrained_count} {
    error "check_setup: $unconstrained_count unconstrained endpoints counted, [llength $unconstrained_pins] listed"
}
set unloaded_inputs {}
set listed_pins {}
foreach name $unconstrained_pins {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unloaded_inputs $name
    } else {
        lappend listed_pins $name
    }
}
set unconstrained_pins $listed_pins
set unconstrained_count [llength $unconstrained_pins]

# Registers behind the clock gates, counted by whether their D pins are timed.
# Where the timer passes no clock edge through a gate, as it can with a test
# enable held at 1, they would go untimed without a word.
proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}
set gates [get_cells -hierarchical * -filter "is_clock_gate == 1"]
set gated 0
set gated_setup 0
set gated_hold 0
foreach gate $gates {
    set gclk [get_pins -of_objects $gate -filter "direction == output"]
    foreach clock_pin [get_fanout -from $gclk -endpoints_only] {
        set register [get_cells -of_objects $clock_pin]
        if {![get_property $register is_sequential] || [get_property $register is_clock_gate]} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {[get_property $pin name] ne "D"} {
                continue
            }
            incr gated
            incr gated_setup [timed [get_property $pin slack_max]]
            incr gated_hold [timed [get_property $pin slack_min]]
        }
    }
}

# Headline figures
set report_file $flat_dir/flat_${mode}_$corner.txt
set report [open $report_file.new w]
puts $report "rpk_top flat timing, mode $mode, corner $corner"
puts $report "top netlist $top_netlist, parasitics $top_parasitics"
puts $report "slice netlist $slice_netlist, parasitics $slice_spef at [join $slice_instances {, }]"
puts $report "constraints $top_sdc, clocks $clock_state"
puts $report "libraries $corner for the cells, typical views for the memories"
puts $report ""
set by_level {}
foreach {check delay} {setup max hold min} {
    set ends [failing_ends $delay]
    set crossing [failing_ends $delay $boundary]
    dict for {endpoint slack} $ends {
        dict lappend by_level $check/[level_of $endpoint] $slack [dict exists $crossing $endpoint]
    }
    puts $report [format "%s WNS %.1f ps, TNS %.1f ps, failing endpoints %d, crossing the slice boundary %d" \
        $check [worst_slack -$delay] [total_negative_slack -$delay] [dict size $ends] [dict size $crossing]]
}
puts $report "unconstrained endpoints $unconstrained_count"
puts $report "inputs that drive nothing [llength $unloaded_inputs]"
puts $report "loaded nets without parasitics [llength $missing], with part of their parasitics [llength $partial]"
puts $report "clock gates [llength $gates], gated registers $gated, timed for setup $gated_setup, for hold $gated_hold"
puts $report ""

# Failing endpoints by the level they land in
puts $report "Failing endpoints by level"
puts $report [format "  %-6s %-9s %8s %9s %9s %11s" check level failing crossing WNS TNS]
foreach check {setup hold} {
    foreach level [concat top $slice_instances] {
        if {![dict exists $by_level $check/$level]} {
            continue
        }
        set worst 0.0
        set total 0.0
        set count 0
        set across 0
        foreach {slack crossing} [dict get $by_level $check/$level] {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
            incr count
            incr across $crossing
        }
        puts $report [format "  %-6s %-9s %8d %9d %9.1f %11.1f" $check $level $count $across $worst $total]
    }
}
puts $report ""

# Worst paths, one for each endpoint, and the worst across the boundary
foreach {check delay} {setup max hold min} {
    puts $report "Worst $check paths"
    puts $report [format "  %8s  %-22s %s" slack levels "startpoint -> endpoint"]
    foreach path_end [lrange [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
                              -sort_by_slack] 0 19] {
        puts $report [path_line $path_end]
    }
    puts $report ""
    puts $report "Worst $check paths across the slice boundary"
    foreach path_end [lrange [find_timing_paths -path_delay $delay -through $boundary -group_path_count 20 \
                              -endpoint_path_count 1 -sort_by_slack] 0 19] {
        puts $report [path_line $path_end]
    }
    puts $report ""
}

if {[llength $missing] || [llength $partial]} {
    puts $report "Drivers of loaded nets without parasitics"
    foreach name [lrange [concat $missing $partial] 0 49] {
        puts $report "  $name"
    }
    puts $report ""
}
if {$unconstrained_count} {
    puts $report "Unconstrained endpoints"
    foreach name [lrange $unconstrained_pins 0 49] {
        puts $report "  $name"
    }
    puts $report ""
}
puts $report "Constraint check"
close $report

check_setup >> $report_file.new
set report [open $report_file.new a]
puts $report "\nWorst paths in full: setup, setup across the boundary, hold, hold across the boundary"
close $report
foreach {delay through} [list max {} max $boundary min {} min $boundary] {
    set options [list -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1]
    if {[llength $through]} {
        lappend options -through $through
    }
    report_checks {*}$options >> $report_file.new
}
file rename -force $report_file.new $report_file
