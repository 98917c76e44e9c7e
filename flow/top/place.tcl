# Top placement: global placement, scan stitch, repair and legal placement

source flow/top/setup.tcl
load_stage $top_dir/3_grid.odb
set block [ord::get_db_block]

global_placement -timing_driven -routability_driven -density $place_density
write_db $top_dir/4_global.odb

source flow/top/scan_stitch.tcl

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $top_dir/reports/check_placement.txt

# supply pins of the lockup latches and the repair buffers
global_connect

write_db $top_dir/5_placed.odb
write_def $top_dir/placed.def
write_verilog $top_dir/placed.v
