# Top pins: processing-block ports on the north and south edges, the rest on the bar's ends

# Processing-block pins on M5 at the die edge, each on the track nearest its
# slice pin, so that the way through its port buffer in the band is straight.
# Tracks beside the M5 straps, which run through the band up to the die
# edge, are skipped.
set strap_step [expr {$strap_pitch / 2}]
set strap_clearance [expr {$strap_width / 2 + 0.12}]
set used_tracks {}
proc free_track {x} {
    global m5_phase m5_pitch strap_offset strap_step strap_clearance used_tracks
    set track [expr {round(($x - $m5_phase) / $m5_pitch)}]
    for {set step 0} {1} {incr step} {
        set track [expr {$track + ($step % 2 ? $step : -$step)}]
        set track_x [expr {$track * $m5_pitch + $m5_phase}]
        set strap_gap [expr {abs(fmod($track_x - $strap_offset + 100 * $strap_step, $strap_step))}]
        set strap_gap [expr {min($strap_gap, $strap_step - $strap_gap)}]
        if {$strap_gap > $strap_clearance && ![dict exists $used_tracks $track]} break
    }
    dict set used_tracks $track 1
    return [expr {$track * $m5_pitch + $m5_phase}]
}
foreach slice_index {0 1 2 3} {
    set slice [$block findInst u_slice$slice_index]
    set edge [expr {$slice_index < 2 ? "north" : "south"}]
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match pb${slice_index}_* $port]} continue
        set iterm [$slice findITerm [string range $port 4 end]]
        if {$iterm eq "NULL"} {
            error "$port has no pin on u_slice$slice_index"
        }
        set box [$iterm getBBox]
        set x [free_track [um [expr {([$box xMin] + [$box xMax]) / 2}]]]
        set y [expr {$edge eq "north" ? $die_height : 0}]
        place_pin -pin_name $port -layer M5 -location [list $x $y] \
            -pin_size [list [um [$box getDX]] [um [$box getDY]]] -force_to_die_boundary
    }
}

# Warp scheduler on the east end of the bar, AXI4-Lite, test, clocks and
# resets on the west end, kept clear of the slice edges.
set bar_range "[expr {$edge_band + $slice_height + 2}]-[expr {$die_height - $edge_band - $slice_height - 2}]"
foreach {edge patterns} $pin_edges {
    if {$edge ni {east west}} continue
    set names {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    set side [expr {$edge eq "east" ? "right" : "left"}]
    set_io_pin_constraint -pin_names $names -region $side:$bar_range
}

# No pin faces the keep-out, whose wires would have to leave it sideways.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks \
    -exclude right:[expr {$keepout_y0 - 2}]-[expr {$keepout_y1 + 2}]
