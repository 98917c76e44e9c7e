# Shift mode after the trees: scan_en's buffer tree and hold along the chains

source flow/top/corners.tcl
source flow/clock_tree.tcl
load_corners $top_dir/6_1_cts.odb shift
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file $top_dir/reports/cts_shift.txt

proc report_shift {title} {
    global report_file
    lassign [enable_tree [[ord::get_db_block] findNet scan_en]] buffers depth widest
    set report [open $report_file a]
    puts $report "$title"
    puts $report "setup WNS [format %.1f [worst_slack -max]] ps, hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
    puts $report "scan_en: $buffers buffers and inverters, $depth levels, fanout up to $widest"
    close $report
}

file delete $report_file
report_shift "Shift mode before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Repair
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_shift "\nShift mode after repair"
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file

write_db $top_dir/6_cts.odb
