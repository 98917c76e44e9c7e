# Session set-up for the slice's layout stages, run from the repository's root

source flow/common.tcl
set slice_dir $build_dir/slice
set report_dir $slice_dir/reports
file mkdir $report_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Libraries of one corner (SS unless corner is set), the banks after the cells
proc read_libraries {{corner SS}} {
    global std_libs views_dir
    foreach lib $std_libs($corner) {
        read_liberty $lib
    }
    read_liberty $views_dir/fakeregfile_128x64.lib
}

# Constraints of one mode, with the settings that every stage shares
proc read_constraints {{sdc_mode func}} {
    global platform_dir dont_use mode
    set mode $sdc_mode
    read_sdc constraints/rpk_slice.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
}

# A saved stage, with its libraries and constraints
proc load_stage {odb {corner SS}} {
    read_libraries $corner
    read_db $odb
    read_constraints
    set_routing_layers -signal M2-M5 -clock M4-M5
}
