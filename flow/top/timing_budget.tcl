# Timing of the routed top in one mode with the slices' budget views, as the
# layout stages see it, with the failing ends sorted by what they pass

set slice_view budget
source flow/top/corners.tcl
set sdc_mode $::env(MODE)
load_corners $top_dir/8_final.odb $sdc_mode 1 $top_dir/8_final.spef

set file $top_dir/reports/timing_budget_$sdc_mode.txt
set report [open $file w]
puts $report "rpk_top routed, mode $sdc_mode, slices by their budget views"
foreach corner {SS FF} {
    puts $report "$corner setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "$corner hold WNS [format %.1f [worst_slack -min -corner $corner]] ps, TNS [format %.1f [total_negative_slack -min -corner $corner]] ps"
}

# Failing setup ends at SS by kind: into a slice from a die pin or a
# register, out of a slice, with the delay of hold buffers on the path
set path_ends [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set kinds {}
foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set hold 0.0
    set previous {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne {} && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
            set hold [expr {$hold + $arrival - $previous}]
        }
        set previous $arrival
    }
    if {[get_property $start is_port]} {
        set kind "die pin to slice"
    } elseif {[get_property [get_cells -of_objects $start] ref_name] eq $slice_cell} {
        set kind "slice to die pin or register"
    } else {
        set kind "register to slice"
    }
    if {$hold > 0} {
        append kind ", through hold buffers"
    }
    set slack [get_property $path_end slack]
    if {![dict exists $kinds $kind]} {
        dict set kinds $kind [list 0 $slack $slack [get_full_name [get_property $path_end endpoint]]]
    }
    lassign [dict get $kinds $kind] count worst without where
    if {$slack < $worst} {
        set worst $slack
        set where [get_full_name [get_property $path_end endpoint]]
    }
    dict set kinds $kind [list [incr count] $worst [expr {min($without, $slack + $hold)}] $where]
}
puts $report "\nFailing setup ends at SS"
puts $report [format "%-46s %6s %8s %22s  %s" kind ends WNS "WNS less hold buffers" "worst end"]
dict for {kind record} $kinds {
    lassign $record count worst without where
    puts $report [format "%-46s %6d %8.1f %22.1f  %s" $kind $count $worst $without $where]
}
puts $report ""
close $report

report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock_expanded -digits 1 >> $file
