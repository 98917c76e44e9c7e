# Port buffers, repair at placement, and legal placement

source flow/slice/setup.tcl
load_stage $slice_dir/3_2_stitched.odb

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose

write_db $slice_dir/3_3_placed.odb
write_def $slice_dir/3_3_placed.def
