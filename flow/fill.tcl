# Fill and final checks shared by both levels

# Plain fillers of each flavour, for the implant beside them: decaps placed
# after routing can break the spacing to the wires already there.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Router markers on the whole layout, supplies included
proc router_markers {file} {
    drt::check_drc -output_file $file
    set in [open $file]
    set markers [regexp -all {violation type} [read $in]]
    close $in
    return $markers
}

# Rows against cells and fill: every site must be taken.
proc fill_summary {} {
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
    return [format "fillers %d, rows %.1f um2, cells with fill %.1f um2" $filled $site_area $cell_area]
}
