# Global placement, timing driven

source flow/slice/setup.tcl
load_stage $slice_dir/2_5_scan_swap.odb

global_placement -timing_driven -density 0.70

write_db $slice_dir/3_1_global.odb
