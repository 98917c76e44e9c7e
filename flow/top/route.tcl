# Trial route of the placed top: global route, then a short detailed route if it fits

source flow/top/setup.tcl
load_stage $top_dir/5_placed.odb

file delete -force $top_dir/reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $top_dir/reports/congestion.rpt \
    -guide_file $top_dir/route.guide -verbose
write_db $top_dir/6_global_route.odb
estimate_parasitics -global_routing
report_wns
report_tns

# A detailed route is tried only on a clean global route, and cut short by
# time: it shows whether the wires reach the queue and slice pins.
set overflow [expr {[file exists $top_dir/reports/congestion.rpt] && [file size $top_dir/reports/congestion.rpt] > 0}]
puts "global route overflow: [expr {$overflow ? "yes" : "none"}]"
if {!$overflow && $route_trial_minutes > 0} {
    detailed_route -droute_time_limit [expr {$route_trial_minutes * 60}] \
        -output_drc $top_dir/reports/route_drc.txt -verbose 1
    write_db $top_dir/7_route_trial.odb
    write_def $top_dir/route_trial.def
}
