# Port buffers, repair at placement, and legal placement

source flow/slice/setup.tcl
load_stage $slice_dir/3_2_stitched.odb

estimate_parasitics -placement
buffer_ports

# Port buffers stay: later repair would else remove one where that gains
# slack, and leave the port meeting logic directly. Only the short net
# between a port and its own buffer is held.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}
repair_design
repair_timing -setup -setup_margin 0

detailed_placement
check_placement -verbose

write_db $slice_dir/3_3_placed.odb
write_def $slice_dir/3_3_placed.def
