# Timing of the placed slice at SS, with ideal clocks and placement wires

source flow/slice/setup.tcl
load_stage $slice_dir/3_3_placed.odb
estimate_parasitics -placement

set report [open $report_dir/timing_placed.txt w]
puts $report "rpk_slice placed, mode func, SS corner, ideal clocks"
puts $report "WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps"
close $report

# Cells, flops and area of the placed slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 taps 0 macros 0 R 0 L 0 SL 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
        if {[string match SDFH* [$master getName]]} {
            dict incr counts flops
        }
        regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
        dict incr counts $flavour
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $report_dir/timing_placed.txt a]
puts $report ""
puts $report [format "cells %d (%.1f um2), of them %d scan flops; taps %d (%.1f um2); banks %d (%.1f um2)" \
    [dict get $counts cells] [dict get $areas cells] [dict get $counts flops] \
    [dict get $counts taps] [dict get $areas taps] [dict get $counts macros] [dict get $areas macros]]
puts $report [format "flavours: RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts $report [format "utilization %.1f%% of a core of %.1f um2" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] $core_area]
close $report

# Worst paths by unit: the first level of the name, bank and bus indexes
# dropped, for the pins where each path starts and ends
proc unit_of {pin} {
    regexp {^([^./]+)} [get_full_name $pin] -> head
    regsub -all {\\?\[[0-9]+\\?\]} $head {} head
    return $head
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    set start [$path startpoint]
    set end [$path pin]
    set slack [sta::time_sta_ui [$path slack]]
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
    }
    dict set units $key [lreplace [dict get $units $key] 0 0 [expr {[lindex [dict get $units $key] 0] + 1}]]
}
set report [open $report_dir/timing_placed.txt a]
puts $report "\nWorst 5000 endpoints by unit: count, worst slack (ps), worst path"
dict for {key entry} $units {
    lassign $entry count slack start end
    puts $report [format "%-32s %5d %8.1f  %s -> %s" $key $count $slack $start $end]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    >> $report_dir/timing_placed.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_placed.txt
