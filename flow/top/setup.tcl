# Session set-up for the top's layout stages, run from the repository's root

source flow/common.tcl
source flow/top/settings.tcl
set top_dir $build_dir/top
set slice_lef $build_dir/slice/rpk_slice.lef
# The layout stages time the slices by their budget views, which hold each
# port of the slice's abstract to the slice's own budget (flow/budget_view.py),
# so that repair gives every slice its budgets. The timing reports set
# slice_view to model before this file and read the abstracts, as sign-off does.
if {![info exists slice_view]} {
    set slice_view budget
}
if {$slice_view ni {budget model}} {
    error "slice_view $slice_view is neither budget nor model"
}
proc slice_liberty {corner} {
    set corner [string tolower $corner]
    if {$::slice_view eq "budget"} {
        return $::build_dir/slice/budget_view_${corner}.lib
    }
    return $::build_dir/slice/rpk_slice_${corner}.lib
}
set slice_lib [slice_liberty SS]
file mkdir $top_dir/reports
set_thread_count $threads

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs slice_lef
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [list $slice_lef]] {
        read_lef $lef
    }
}

# Slow corner views: cells first, since the first file sets the units
proc read_libraries {} {
    global std_libs macro_libs slice_lib
    foreach lib [concat $std_libs(SS) $macro_libs [list $slice_lib]] {
        read_liberty $lib
    }
}

proc read_constraints {{sdc_mode func}} {
    global platform_dir dont_use mode signal_layers
    set mode $sdc_mode
    read_sdc constraints/rpk_top.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc load_stage {odb} {
    read_libraries
    read_db $odb
    read_constraints
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
