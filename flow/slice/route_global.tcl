# Global route, and repair on its wires

source flow/slice/corners.tcl
load_corners $slice_dir/4_cts.odb

# M5 kept off the banks' pin edges
# The bank pins are 24 nm squares on M4, 24 nm short of the bank's own M4
# rails. A via dropped from M5 just inside the edge reaches into a rail, and
# the router can't mend that once it has chosen it, so M5 keeps its
# distance there and the pins are reached along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set near [expr {round(0.048 * $dbu)}]
set far [expr {round(0.3 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    } else {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# Capacity kept back for the router by layer
# The stock 0.25 left about 1,000 tracks of overflow below the banks' pin
# edges. With these values a few gcell edges there stay one track over,
# and the detailed router has free tracks at each of them.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M5 0.05
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $report_dir/route_global.txt w]
puts $report "func mode at global route, before repair"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report [open $report_dir/route_global.txt a]
puts $report "\nfunc mode at global route, after repair"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report
report_clock_skew -digits 1 >> $report_dir/route_global.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_global.txt

write_db $slice_dir/5_1_grt.odb
