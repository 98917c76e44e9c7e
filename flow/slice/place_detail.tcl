# Spare cells, port buffers, repair at placement, and legal placement

source flow/slice/setup.tcl
source flow/spares.tcl
load_stage $slice_dir/3_2_stitched.odb

# Spare clusters over the core, clear of the banks' halos
# They come after the chains are stitched, and their flops are no scan flops.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spare_closed [spare_halos 2.0]
spare_clusters [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $spare_closed

estimate_parasitics -placement
buffer_ports

# Port buffers stay: later repair would else remove one where that gains
# slack, and leave the port meeting logic directly. Only the short net
# between a port and its own buffer is held.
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
spare_report $report_dir/spares.txt $spare_closed

write_db $slice_dir/3_3_placed.odb
write_def $slice_dir/3_3_placed.def
