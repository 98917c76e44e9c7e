# Top decap, then detailed route

source flow/top/corners.tcl
source flow/fill.tcl
load_corners $top_dir/7_1_grt.odb
place_decaps

detailed_route -output_drc $top_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Markers by the router's own check, supplies included
drt::check_drc -output_file $top_dir/reports/route_check.rpt
set in [open $top_dir/reports/route_check.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in
set report [open $top_dir/reports/route_detail.txt w]
puts $report "router markers after detailed route: $markers"
close $report

write_db $top_dir/7_2_route.odb
