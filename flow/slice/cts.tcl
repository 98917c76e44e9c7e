# Clock tree with the banks on the register tree, then repair in func mode

source flow/slice/corners.tcl
source flow/clock_tree.tcl
load_corners $slice_dir/3_3_placed.odb func 0
estimate_parasitics -placement

set block [ord::get_db_block]

# Banks off the clock net
# The tree builder would give the banks a macro tree of their own, clocked
# well before the flops that they talk to, so their clock pins wait outside
# and join the register tree once it stands.
set clock_net [$block findNet clk]
set banks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend banks $iterm
    }
}
foreach iterm $banks {
    $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -buf_list BUFx12f_ASAP7_75t_SL -apply_ndr none

set leaves [lindex [tree_leaves $clock_net] 1]
if {![llength $leaves]} {
    error "no leaf buffers under clk"
}

# Banks on the register tree
# Each bank gets a buffer of its own near its clock pins, fed from the
# parent of the nearest leaf, so that it sits on the same level as the flops.
set bank_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]

# Strap stacks on the VDD rails, from M2 up (those of VSS stand 0.19 um beside)
set strap_vias {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
            set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M2"} {
            lappend strap_vias [$box getViaXY]
        }
    }
}

# Fixed cells: banks, taps and row ends
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Free site on the row beside the rail at y, towards target_y, that covers x
# and is as near centred on it as the fixed cells allow
proc site_under {master x y target_y} {
    global block fixed
    set width [$master getWidth]
    set height [$master getHeight]
    set bottom [expr {$target_y < $y ? $y - $height : $y}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $bottom || [$box xMin] > $x || [$box xMax] < $x} continue
        set step [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        set centred [expr {$origin + round(double($x - $width / 2 - $origin) / $step) * $step}]
        for {set shift 0} {$shift < $width / $step} {incr shift} {
            foreach left [list [expr {$centred - $shift * $step}] [expr {$centred + $shift * $step}]] {
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax] || $left > $x || $right < $x} continue
                set free 1
                foreach other $fixed {
                    lassign $other x0 y0 x1 y1
                    if {$x0 < $right && $x1 > $left && $y0 < $bottom + $height && $y1 > $bottom} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    return [list $left $bottom [$row getOrient]]
                }
            }
        }
    }
    error "no free site over the strap at $x $y"
}

set report [open $report_dir/cts.txt w]
set index 0
foreach bank [lsort -unique [lmap iterm $banks {$iterm getInst}]] {
    lassign [[$bank findITerm rclk] getAvgXY] found px py
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    lassign $nearest leaf input
    set buffer [odb::dbInst_create $block $bank_buffer "bank_clock_buffer_$index"]
    set net [odb::dbNet_create $block "bank_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    [$bank findITerm rclk] connect $net
    [$bank findITerm wclk] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]

    # The buffer goes onto the nearest strap stack and is held there, since
    # it draws about 70 uA for the 50 fF of the bank's clock pins.
    set strap_x 0
    set strap_y 0
    set strap_distance 1e12
    foreach point $strap_vias {
        lassign $point vx vy
        set distance [expr {abs($vx - $px) + abs($vy - $py)}]
        if {$distance < $strap_distance} {
            set strap_distance $distance
            set strap_x $vx
            set strap_y $vy
        }
    }
    lassign [site_under $bank_buffer $strap_x $strap_y $py] bx by orient
    $buffer setOrient $orient
    $buffer setLocation $bx $by
    $buffer setPlacementStatus FIRM
    lappend fixed [list $bx $by [expr {$bx + [$bank_buffer getWidth]}] [expr {$by + [$bank_buffer getHeight]}]]
    puts $report [format "%s: bank_clock_buffer_%d beside %s, %.1f um from it, on the strap at (%.2f, %.2f) um" \
        [$bank getName] $index [$leaf getName] [expr {double($nearest_distance) / $dbu}] \
        [expr {double($strap_x) / $dbu}] [expr {double($strap_y) / $dbu}]]
    incr index
}
close $report
detailed_placement

# Constraints again, with the tree built
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $report_dir/cts.txt a]
puts $report "\nTree as built, func mode"
close $report
report_clock_skew -digits 1 >> $report_dir/cts.txt
report_clock_latency -digits 1 >> $report_dir/cts.txt
foreach corner {SS FF} {
    report_clock_latency -corner $corner -digits 1 >> $report_dir/cts.txt
}

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report [open $report_dir/cts.txt a]
puts $report "\nAfter repair, func mode"
puts $report "setup WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
puts $report "hold WNS [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
close $report
report_clock_skew -digits 1 >> $report_dir/cts.txt

write_db $slice_dir/4_1_cts.odb
