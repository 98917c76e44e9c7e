# Top floorplan: die from the slice outline, macros, keep-out, pins and taps

source flow/top/setup.tcl
read_lefs
read_libraries
read_verilog $top_dir/synth.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value step {phase 0.0}} {
    return [expr {round(($value - $phase) / $step) * $step + $phase}]
}

# outlines
set slice_master [[ord::get_db] findMaster $slice_cell]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set queue_master [[ord::get_db] findMaster $queue_cell]
set queue_width [um [$queue_master getWidth]]
set queue_height [um [$queue_master getHeight]]

# Track phase of the slice's signal pins, M5 on its long edges and M4 on
# its short ones
set m4_pitch 0.048
set m5_pitch 0.048
set phases(M4) {}
set phases(M5) {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5"} {
                lappend phases(M5) [expr {([$box xMin] + [$box xMax]) / 2 % round($m5_pitch * $dbu)}]
            } elseif {$layer eq "M4"} {
                lappend phases(M4) [expr {([$box yMin] + [$box yMax]) / 2 % round($m4_pitch * $dbu)}]
            }
        }
    }
}
proc most_common {values} {
    if {$values eq {}} {
        return 0.012
    }
    foreach value $values {
        incr count($value)
    }
    set best [lindex $values 0]
    foreach value [array names count] {
        if {$count($value) > $count($best)} {
            set best $value
        }
    }
    return [um $best]
}
set m4_phase [most_common $phases(M4)]

# Die from the height: two slice rows, the bar and a band of port buffer rows
# along the north and south edges, at the ratio. The bar is trimmed so that
# mirrored M4 pins also meet their tracks.
set bar [snap [expr {max($bar_min, $bar_height)}] $m4_pitch [expr {fmod(10 * $m4_pitch - 2 * $m4_phase, $m4_pitch)}]]
set die_height [expr {2 * ($slice_height + $edge_band) + $bar}]

# The side margins take what the ratio leaves beside the slices and the
# channel. A mirrored slice puts its pins at width - x, so the width is
# trimmed until those land on the same M5 tracks as the unmirrored ones.
set site_width 0.054
set slice_side_margin [expr {floor((($die_ratio * $die_height - $channel_max) / 2 - $slice_width) / $site_width) * $site_width}]
set m5_phase [expr {fmod($slice_side_margin + [most_common $phases(M5)], $m5_pitch)}]
set die_width [expr {2 * ($slice_width + $slice_side_margin) + $channel_max}]
set die_width [expr {floor(($die_width - 2 * $m5_phase) / $m5_pitch) * $m5_pitch + 2 * $m5_phase}]
set channel [expr {$die_width - 2 * ($slice_width + $slice_side_margin)}]
set die_width [format %.3f $die_width]
set die_height [format %.3f $die_height]
puts [format "die %.3f x %.3f um, ratio %.4f, area %.0f um2, slices %.3f x %.3f um, side margin %.3f um, channel %.3f um, bar %.3f um, edge band %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $slice_width $slice_height \
    $slice_side_margin $channel $bar $edge_band]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site

# The rows on the die edge are dropped, since the grid cannot place vias on
# their outer rails beside the processing-block pins.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] >= round($die_height * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# tracks, M4 and M5 in step with the slice pins
source $platform_dir/openRoad/make_tracks.tcl
foreach layer {M4 M5} {
    odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
set m4_offset [expr {fmod($edge_band + $slice_height - $m4_phase + 10 * $m4_pitch, $m4_pitch)}]
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch $m4_pitch
make_tracks M5 -x_offset $m5_phase -x_pitch $m5_pitch -y_offset 0.012 -y_pitch 0.048
read_constraints

source flow/top/macros.tcl
source flow/top/keepout.tcl
source flow/top/pins.tcl

# taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# outline record
set out [open $top_dir/reports/floorplan.txt w]
puts $out "die $die_width x $die_height um"
puts $out "slice $slice_width x $slice_height um"
puts $out [format "channel %.3f um, bar %.3f um, side margin %.3f um, edge band %.3f um" $channel $bar $slice_side_margin $edge_band]
puts $out "keep-out [lmap value $keepout {format %.3f $value}]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
close $out

write_db $top_dir/1_floorplan.odb
