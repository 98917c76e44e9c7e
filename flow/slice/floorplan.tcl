# Slice outline, rows and tracks

source flow/slice/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_libraries
read_verilog $slice_dir/synth.v
link_design rpk_slice
read_constraints

# Area to place
# Every plain flop becomes its scan twin after this stage, so the outline is
# sized for the twins.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
set banks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set bank_height $height
        incr banks
        continue
    }
    if {[regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> plain flavour]
        && [dict exists $scan_twins $plain]} {
        set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
        set width [expr {double([$twin getWidth]) / $dbu}]
        incr flops
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# Taps stand 50 um apart in each row, staggered from row to row, and at both
# ends of each row piece, the pieces beside the banks and their 2 um halos too.
set tap [$db findMaster $tap_cell]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set site_width [expr {double([[$tap getSite] getWidth]) / $dbu}]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization 0.62

# Proportions
# Four slices and the spine make a die 1.4 times as wide as it is tall: with
# the 95 um bar of upright key queues and 12 um channels, a slice of height h
# must be 1.4 h + 60.5 wide.
set margin 1.08
set ratio 1.4
set offset [expr {60.5 + ($ratio - 1) * 2 * $margin}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    # core width = ratio * core height + offset
    set core_height [expr {(-$offset + sqrt($offset * $offset + 4 * $ratio * $core_area)) / (2 * $ratio)}]
    set core_width [expr {$core_area / $core_height}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set taps [expr {$rows * (int($core_width / 50.0) + 2) + 2 * $banks * int(ceil(($bank_height + 4.0) / $row_height))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Snap: an even number of rows, whole sites, and a die whose sides are
# 0.024 um past a multiple of the M4 and M5 pitch of 0.048 um, so that the
# pins stay on the top's tracks in every orientation that the top uses.
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {(int(ceil(($core_width + 2 * $margin) / 0.048)) * 48 + 24) / 1000.0}]
set die_height [expr {(int(ceil(($core_height + 2 * $margin) / 0.048)) * 48 + 24) / 1000.0}]
set core_x [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set derived [format "die %.3f x %.3f um" $die_width $die_height]

# The outline is frozen at that of release 1.0, which the top's floorplan and
# the hand-off LEF hold: a change of the slice's constraints moves the
# synthesized area a little, and the estimate above with it. The estimate
# stays to show how full the frozen core is, and a netlist that fills it
# beyond the limit stops here.
set die_width 185.160
set die_height 89.688
set core_width 182.952
set core_height 87.480
set core_x 1.080
set core_y 1.080
set utilization_limit 0.64
set filled [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
if {$filled > $utilization_limit} {
    error [format "the netlist fills %.1f%% of the frozen core, over %.0f%% (the estimate asks for %s)" \
        [expr {100 * $filled}] [expr {100 * $utilization_limit}] $derived]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set out [open $report_dir/floorplan.txt w]
puts $out [format "cells %.1f um2 (after scan swap of %d flops), banks %.1f um2, taps about %d" \
    $cell_area $flops $macro_area $taps]
puts $out [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height $core_width $core_height $core_x $core_y]
puts $out [format "utilization %.1f%% with the estimated taps (the estimate at %.0f%% asks for %s)" \
    [expr {100 * $filled}] [expr {100 * $utilization}] $derived]
close $out

write_db $slice_dir/2_1_floorplan.odb
