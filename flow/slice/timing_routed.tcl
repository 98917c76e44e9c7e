# Timing of the routed slice in one mode, at SS and FF, on extracted parasitics

source flow/slice/corners.tcl
set sdc_mode $::env(MODE)
load_corners $slice_dir/6_final.odb $sdc_mode 1 $slice_dir/6_final.spef

foreach corner {SS FF} {
    set file $report_dir/timing_routed_${sdc_mode}_[string tolower $corner].txt
    set report [open $file w]
    puts $report "rpk_slice routed, mode $sdc_mode, $corner corner"
    puts $report "setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "hold WNS [format %.1f [worst_slack -min -corner $corner]] ps, TNS [format %.1f [total_negative_slack -min -corner $corner]] ps"
    puts $report ""
    close $report
    report_clock_skew -corner $corner -digits 1 >> $file
    report_clock_latency -corner $corner -digits 1 >> $file
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/timing_routed_${sdc_mode}_ss.txt

# Constraints of the mode as the timer holds them, for the hand-off
write_sdc -digits 3 $slice_dir/rpk_slice_$sdc_mode.sdc
