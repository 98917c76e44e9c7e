# Top fill, final checks, and the files for sign-off

source flow/top/corners.tcl
source flow/fill.tcl
load_corners $top_dir/7_3_eco.odb

filler_placement $fillers
global_connect
check_placement -verbose
set markers [router_markers $top_dir/reports/final_drc.rpt]

set report [open $top_dir/reports/finish.txt w]
puts $report [fill_summary]
puts $report "router markers $markers"
close $report

write_db $top_dir/8_final.odb
write_def $top_dir/final.def
write_verilog -remove_cells [concat $fillers $decaps] $top_dir/final.v

# Parasitics after the database and the DEF are written: extraction drops
# the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/8_final.spef
