# Placed timing of the top at the slow corner, by unit and cause, with the
# slices' abstracts

set slice_view model
source flow/top/setup.tcl
set timing_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_libraries
read_db $top_dir/5_placed.odb
read_constraints $timing_mode
estimate_parasitics -placement

proc unit_of {name} {
    foreach {pattern unit} $::timing_units {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return rpk_top
}

# Shares of a path, from the arrival at each point: wires with the buffers
# that repair put on them, and logic
proc path_cause {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    set wire 0.0
    set cell 0.0
    set cells 0
    set previous {}
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {}} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } elseif {![get_property $pin is_port]
                      && [regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
                incr cells
            }
        }
        set previous $arrival
    }
    set causes {}
    if {[get_property $start is_port]} {
        lappend causes "input port budget"
    }
    if {[get_property $end is_port]} {
        lappend causes "output port budget"
    }
    foreach {pin role} [list $start "launched by" $end "captured by"] {
        if {[get_property $pin is_port]} continue
        set cell_name [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell_name eq $::slice_cell} {
            lappend causes "$role slice model"
        } elseif {$cell_name eq $::queue_cell} {
            lappend causes "$role key queue macro"
        }
    }
    set total [expr {$wire + $cell}]
    if {$total > 0 && $wire / $total > 0.4} {
        lappend causes [format "wire and repeaters %.0f of %.0f ps" $wire $total]
    } else {
        lappend causes [format "logic %d cells, %.0f of %.0f ps" $cells $cell $total]
    }
    return [join $causes ", "]
}

set report_file $top_dir/reports/timing_placed_$timing_mode.txt
set report [open $report_file w]
puts $report "rpk_top placed, mode $timing_mode, SS corner, ideal clocks, parasitics from placement"
foreach {check kind} {setup max hold min} {
    puts $report [format "%s WNS %.1f ps, TNS %.1f ps" $check [expr {[sta::worst_slack_cmd $kind] * 1e12}] \
        [expr {[sta::total_negative_slack_cmd $kind] * 1e12}]]
}
puts $report ""

# Failing ends grouped by the unit they land in, with the three worst paths
# of each unit and what takes their time
set path_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set units {}
foreach path_end $path_ends {
    set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 {}]
    }
    lassign [dict get $units $unit] count total worst
    if {[llength $worst] < 3} {
        lappend worst $path_end
    }
    dict set units $unit [list [expr {$count + 1}] [expr {$total + [get_property $path_end slack]}] $worst]
}
puts $report [format "%-10s %8s %10s %12s" unit failing WNS TNS]
dict for {unit record} $units {
    lassign $record count total worst
    puts $report [format "%-10s %8d %10.1f %12.1f" $unit $count [get_property [lindex $worst 0] slack] $total]
}
dict for {unit record} $units {
    puts $report "\n$unit"
    foreach path_end [lindex $record 2] {
        puts $report [format "  %7.1f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        puts $report "           [path_cause $path_end]"
    }
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $report_file
