# Session set-up for the stages from the clock tree on

source flow/slice/setup.tcl

# SS for setup and FF for hold in one session, parasitics if routed, and the
# clocks propagated once the SDC is read with the tree built. Clock wires are
# estimated on M5, where the tree runs: the platform's value is for M2.
proc load_corners {odb {sdc_mode func} {built 1} {spef ""}} {
    global std_libs views_dir
    define_corners SS FF
    foreach corner {SS FF} {
        foreach lib $std_libs($corner) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $views_dir/fakeregfile_128x64.lib
    }
    read_db $odb
    if {$spef ne ""} {
        read_spef $spef
    }
    set ::clock_tree_built $built
    read_constraints $sdc_mode
    set_routing_layers -signal M2-M5 -clock M4-M5
    set_wire_rc -clock -layer M5
}
