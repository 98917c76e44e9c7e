# Fill, final checks, and the files for sign-off

source flow/slice/corners.tcl
source flow/fill.tcl
load_corners $slice_dir/5_3_eco.odb

filler_placement $fillers
global_connect
check_placement -verbose
set markers [router_markers $report_dir/final_drc.rpt]

set report [open $report_dir/finish.txt w]
puts $report [fill_summary]
puts $report "router markers $markers"
close $report

write_db $slice_dir/6_final.odb
write_def $slice_dir/final.def
write_verilog -remove_cells [concat $fillers $decaps] $slice_dir/final.v

# Parasitics for timing and the views, after the database and the DEF are
# written: extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_dir/6_final.spef
