# Top level layout settings, by stage

# design
set design_name rpk_top
set slice_cell rpk_slice
set queue_cell fakeram_256x128
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_orients {R0 MY MX R180}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# floorplan
set die_ratio 1.4
set channel_max 12.0
set bar_min 95.0
set bar_height 96.024
set edge_band 4.05
set macro_halo 2.0
set queue_gap 14.0
set queue_pair_offset 0.7
set keepout_size 24.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_row_margin 1.0
set tap_distance 25

# pins
set pin_layers_vertical M7
set pin_layers_horizontal {M4 M6}
set pin_edges {
    north {pb0_* pb1_*}
    south {pb2_* pb3_*}
    east {ws_*}
    west {s_axi_* scan_in* scan_out* scan_en test_mode clk axi_clk test_clk rst_n axi_rst_n}
}

# power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.4
set strap_offset 1.0
set mesh_layers {M8 M9}
set mesh_width 1.6
set mesh_pitch(M8) 5.4
set mesh_pitch(M9) 10.8
set mesh_cut_rows 7
set band_strap_width 0.5
set band_strap_spacing 1.0
set band_strap_inset 0.15
set grid_pin_layer M9

# scan
set scan_first_chain 32

# placement
set place_density 0.55

# timing, units by instance name
set timing_units {
    u_slice* rpk_slice
    g_keyq* top_keyq
    u_dir* top_dir
    u_xbar* top_xbar
    u_ws* top_ws
    u_axil* top_axil
    u_bist* top_bist
}

# routing
set signal_layers M2-M7
set top_routing_layer M7
set slice_routing_layer M5
set route_trial_minutes 30
