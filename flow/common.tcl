# Settings shared by synthesis and layout, for both levels

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

# Threshold flavours, as the kit names them in Liberty and LEF files
set flavours {RVT LVT SLVT}
set cell_lefs {}
foreach tag {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Standard cell Liberty by corner: SS for setup, FF for hold, TT for power
foreach corner {SS FF TT} {
    set std_libs($corner) {}
    foreach flavour $flavours {
        lappend std_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    }
}

# Memories: the kit's LEF, and the run-time views of flow/views.tcl, which
# have a typical corner only
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set views_dir $build_dir/views
set macro_lefs [list $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lef/fakeram_256x128.lef]
set macro_libs [list $views_dir/fakeregfile_128x64.lib $views_dir/fakeram_256x128.lib]

# Cells kept out of synthesis and repair
# The tiny cells crowd the pins of M1 and M2. Every flop must have a scan twin
# (SDFH, rising edge, QN only), so DFFHQx4 and the other flops without one go,
# as do latches, scan flops and clock gates, which come only by instance or by
# the scan swap.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    DHL* DLL* SDF* ICG*
}

# Scan swap: plain flop and its twin, by drive
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chains 8
set scan_chain_limit 1600
