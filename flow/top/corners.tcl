# Session set-up for the top's stages from the clock tree on

source flow/top/setup.tcl

# SS for setup and FF for hold in one session. The key queues have a typical
# view only, derated in the SDC, so it serves both corners.
proc load_corners {odb {sdc_mode func} {built 1} {spef ""}} {
    global std_libs macro_libs build_dir
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib $std_libs($corner) {
            read_liberty -corner $corner $lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner [slice_liberty $corner]
    }
    read_db $odb
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built $built
    read_constraints $sdc_mode
    set_wire_rc -clock -layer M5
}

# Output net of a clock mux
proc mux_net {mux} {
    set block [ord::get_db_block]
    return [[[$block findInst $mux.u_mux] findITerm Y] getNet]
}
