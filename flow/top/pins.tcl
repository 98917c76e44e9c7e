# Top pins: processing-block ports over the slice pins, the rest on the bar's ends

set m7_pitch 0.064
set m7_offset 0.016
set used_m7 {}

# A processing-block port that wires straight to its slice pin takes the
# same shape, so the two meet at the die edge. One that passes through top
# logic (the ready and valid gated by reset) goes on M7 beside it, above the
# slice's own layers.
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
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$iterm getNet] eq [$bterm getNet]} {
            set mpin [lindex [[$iterm getMTerm] getMPins] 0]
            set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            place_pin -pin_name $port -layer $layer -location [list $x $y] \
                -pin_size [list [um [$box getDX]] [um [$box getDY]]]
        } else {
            set track [expr {round(($x - $m7_offset) / $m7_pitch)}]
            for {set step 0} {[lsearch -exact $used_m7 $track] >= 0} {incr step} {
                set track [expr {$track + ($step % 2 ? $step : -$step)}]
            }
            lappend used_m7 $track
            set y [expr {$edge eq "north" ? $die_height : 0}]
            place_pin -pin_name $port -layer M7 -location [list [expr {$track * $m7_pitch + $m7_offset}] $y] \
                -force_to_die_boundary
        }
    }
}

# Warp scheduler on the east end of the bar, AXI4-Lite, test, clocks and
# resets on the west end, kept clear of the slice edges.
set bar_range "[expr {$slice_height + 2}]-[expr {$die_height - $slice_height - 2}]"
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
