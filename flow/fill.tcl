# Fill and final checks shared by both levels

# Plain fillers of each flavour, for the implant beside them: decaps placed
# after routing can break the spacing to the wires already there.
set fillers {}
foreach flavour {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Decap of each flavour, widest first
set decaps {}
foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
        lappend decaps DECAPx${size}_ASAP7_75t_$flavour
    }
}

# Decap in every gap that one fits, of the implant of its neighbours, before
# the detailed route. The placer ends each gap with plain fillers where no
# decap fits; those go again, and the final fill takes their sites.
proc place_decaps {} {
    global decaps fillers
    filler_placement -prefix DECAP_ [concat $decaps $fillers]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    global_connect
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
    set decapped 0
    set decap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match FILLER* [$master getName]]} {
            incr filled
        } elseif {[string match DECAP* [$master getName]]} {
            incr decapped
            set decap_area [expr {$decap_area + $area}]
        }
    }
    return [format "fillers %d, decaps %d (%.1f um2), rows %.1f um2, cells with fill %.1f um2" \
        $filled $decapped $decap_area $site_area $cell_area]
}
