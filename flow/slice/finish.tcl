# Fill, final checks, and the files for sign-off

source flow/slice/corners.tcl
load_corners $slice_dir/5_2_route.odb

# Fill every row
# Plain fillers only, of each flavour for the implant beside them: decaps
# placed after routing can break the spacing to the wires already there.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose

drt::check_drc -output_file $report_dir/final_drc.rpt
set in [open $report_dir/final_drc.rpt]
set markers [regexp -all {violation type} [read $in]]
close $in

# Rows against cells and fill: every site must be taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_area [expr {$site_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set filled 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* [$master getName]]} {
        incr filled
    }
}

set report [open $report_dir/finish.txt w]
puts $report "fillers $filled, rows [format %.1f $site_area] um2, cells with fill [format %.1f $cell_area] um2"
puts $report "router markers $markers"
close $report

write_db $slice_dir/6_final.odb
write_def $slice_dir/final.def
write_verilog -remove_cells $fillers $slice_dir/final.v

# Parasitics for timing and the views, after the database and the DEF are
# written: extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $slice_dir/6_final.spef
