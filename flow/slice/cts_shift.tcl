# Shift mode after the tree: scan_en's buffer tree and hold along the chains

source flow/slice/corners.tcl
source flow/clock_tree.tcl
load_corners $slice_dir/4_1_cts.odb shift
estimate_parasitics -placement

set block [ord::get_db_block]

# scan_en tree as repair left it: levels, buffers and the widest fanout
proc report_enable_tree {file title} {
    set block [ord::get_db_block]
    lassign [enable_tree [$block findNet scan_en] 0] buffers depth widest
    set report [open $file a]
    puts $report "$title: $buffers buffers and inverters, $depth levels, fanout up to $widest"
    close $report
}

set report [open $report_dir/cts_shift.txt w]
puts $report "Shift mode before repair"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report
report_enable_tree $report_dir/cts_shift.txt "scan_en"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts_shift.txt

# Repair
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $report_dir/cts_shift.txt a]
puts $report "\nShift mode after repair"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report
report_enable_tree $report_dir/cts_shift.txt "scan_en"
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/cts_shift.txt

write_db $slice_dir/4_cts.odb
