# Timing of the routed top in one mode, at SS and FF, on extracted parasitics,
# with the slices' abstracts

set slice_view model
source flow/top/corners.tcl
set sdc_mode $::env(MODE)
set routed_dir [expr {[info exists ::env(ROUTED_DIR)] ? $::env(ROUTED_DIR) : $top_dir}]
load_corners $routed_dir/8_final.odb $sdc_mode 1 $routed_dir/8_final.spef

foreach corner {SS FF} {
    set file $routed_dir/reports/timing_routed_${sdc_mode}_[string tolower $corner].txt
    set report [open $file w]
    puts $report "rpk_top routed, mode $sdc_mode, $corner corner"
    puts $report "setup WNS [format %.1f [worst_slack -max -corner $corner]] ps, TNS [format %.1f [total_negative_slack -max -corner $corner]] ps"
    puts $report "hold WNS [format %.1f [worst_slack -min -corner $corner]] ps, TNS [format %.1f [total_negative_slack -min -corner $corner]] ps"
    puts $report ""
    close $report
    report_clock_skew -corner $corner -digits 1 >> $file
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $file
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $routed_dir/reports/timing_routed_${sdc_mode}_ss.txt

# Constraints of the mode as the timer holds them, for the hand-off
write_sdc -digits 3 $routed_dir/rpk_top_$sdc_mode.sdc
