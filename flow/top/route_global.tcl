# Top global route, and repair on its wires

source flow/top/corners.tcl
load_corners $top_dir/6_cts.odb
set report_file $top_dir/reports/route_global.txt

proc report_slack {title} {
    set report [open $::report_file a]
    puts $report $title
    puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
    puts $report "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
    close $report
}

file delete $report_file
global_route -congestion_iterations 100 -congestion_report_file $top_dir/reports/congestion_grt.rpt -verbose
estimate_parasitics -global_routing
report_slack "func mode at global route, before repair"

# Repair
# Timing only: the placed design's wires already meet their limits, and
# buffering by length here put 38,000 buffers on long spine nets that met
# them and cost 70 ns of negative slack.
# Hold goes first as well: the setup repair is taken back whole when it
# costs hold slack while hold already misses.
global_route -start_incremental
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10

# Setup again, with the clock as extraction will see it
# Global-route parasitics put the top's registers' clock some 19 ps later
# than extraction does and the slice pins' only 8 ps, so the paths from slice
# pins to die pins, whose output delay counts from a register, read some 16
# ps better here than they end. The placement estimate, with the clock on M5,
# reads them within 4 ps of extraction and on the safe side, but it reads
# long nets short, so this pass only speeds cells up and gives nothing back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_size_down -skip_vt_swap -skip_buffer_removal -skip_pin_swap
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $top_dir/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_slack "\nfunc mode at global route, after repair"
report_clock_skew -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db $top_dir/7_1_grt.odb
