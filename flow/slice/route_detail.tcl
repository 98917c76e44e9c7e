# Decap, then detailed route

source flow/slice/corners.tcl
source flow/fill.tcl
load_corners $slice_dir/5_1_grt.odb
place_decaps

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# The M5 strips over the bank edges only steered the router; the supply
# straps cross them, and a checker would count that as a short.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Markers by the router's own check, supplies included
drt::check_drc -output_file $report_dir/route_check.rpt
set in [open $report_dir/route_check.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
set report [open $report_dir/route_detail.txt w]
puts $report "router markers after detailed route: $markers"
close $report

write_db $slice_dir/5_2_route.odb
