# Reach of the slice's M1 and M2 rails to the M5 straps, read only
#
#   RAIL_ODB=FILE [RAIL_REPORT=FILE]

read_db $::env(RAIL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Shapes of one supply net by kind. A stack counts where cuts from M2, M3
# and M4 stand at one point.
proc supply_shapes {net_name} {
    set shapes [dict create M1 {} M2 {} M5 {} stacks {} via1 {}]
    set cuts {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M1"} {
                    dict lappend shapes via1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } elseif {$bottom in {M2 M3 M4}} {
                    dict set cuts [$box getViaXY] $bottom 1
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2 M5}} {
                dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict for {point layers} $cuts {
        if {[dict size $layers] == 3} {
            dict lappend shapes stacks $point
        }
    }
    return $shapes
}

# Horizontal boxes joined into pieces where they touch on one row
proc rail_pieces {boxes} {
    set pieces {}
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 <= $y1 - $y0} continue
        set last [lindex $pieces end]
        if {[llength $last] && [lindex $last 1] == $y0 && [lindex $last 3] == $y1 && [lindex $last 2] >= $x0} {
            lset pieces end 2 [expr {max([lindex $last 2], $x1)}]
        } else {
            lappend pieces $box
        }
    }
    return $pieces
}

# Most frequent spacing between neighbouring straps of one net
proc strap_pitch {straps} {
    set centres [lsort -integer -unique [lmap box $straps {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
    set counts {}
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        dict incr counts [expr {$right - $left}]
    }
    set best 0
    set pitch 0
    dict for {spacing count} $counts {
        if {$count > $best} {
            set best $count
            set pitch $spacing
        }
    }
    return $pitch
}

set report [expr {[info exists ::env(RAIL_REPORT)] ? [open $::env(RAIL_REPORT) w] : "stdout"}]

# A rail piece runs along one row between the core edges and the bank halos.
# Each M2 piece must hold a stack to an M5 strap, and no point of it may lie
# farther along the rail from a stack than half the strap pitch. That is the
# worst point of an open row, which is fed from both sides, and a free end
# of the same length carries the same current, so it sees the same drop.
# Each M1 piece must have a via to M2.
set failures 0
foreach net_name {VDD VSS} {
    set shapes [supply_shapes $net_name]
    set pitch [strap_pitch [dict get $shapes M5]]
    set limit [expr {$pitch / 2}]
    set strap_xs [lsort -integer -unique [lmap box [dict get $shapes M5] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]

    # Stacks by row
    set row_stacks {}
    foreach point [dict get $shapes stacks] {
        lassign $point x y
        dict lappend row_stacks $y $x
    }

    # M2 pieces: longest run along the rail to a stack
    set pieces [rail_pieces [dict get $shapes M2]]
    set unreached {}
    set long {}
    set worst_run 0
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        set xs {}
        foreach y [dict keys $row_stacks] {
            if {$y < $y0 || $y > $y1} continue
            foreach x [dict get $row_stacks $y] {
                if {$x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
        }
        if {![llength $xs]} {
            set short 1e12
            foreach x $strap_xs {
                set short [expr {min($short, $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0))}]
            }
            lappend unreached [list $piece $short]
            continue
        }
        set xs [lsort -integer -unique $xs]
        set run [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
        foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
            set run [expr {max($run, ($right - $left) / 2)}]
        }
        set worst_run [expr {max($worst_run, $run)}]
        if {$run > $limit} {
            lappend long [list $piece $run]
        }
    }

    # M1 pieces: a via to M2 somewhere along each
    set loose 0
    foreach piece [rail_pieces [dict get $shapes M1]] {
        lassign $piece x0 y0 x1 y1
        set joined 0
        foreach via [dict get $shapes via1] {
            lassign $via vx0 vy0 vx1 vy1
            if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            incr loose
        }
    }

    puts $report [format "%s: %d M2 rail pieces, strap pitch %.3f um, limit %.3f um along the rail" \
        $net_name [llength $pieces] [um $pitch] [um $limit]]
    puts $report [format "%s: longest run to a stack %.3f um on the pieces that hold one" $net_name [um $worst_run]]
    set worst_short 0
    foreach entry $unreached {
        set worst_short [expr {max($worst_short, [lindex $entry 1])}]
    }

    # Pieces over the limit, grouped by their span along the rows
    set groups {}
    foreach entry $unreached {
        lassign $entry piece short
        dict lappend groups [list "no stack" [lindex $piece 0] [lindex $piece 2] $short "short of a strap"] [lindex $piece 1]
    }
    foreach entry $long {
        lassign $entry piece run
        dict lappend groups [list "long run" [lindex $piece 0] [lindex $piece 2] $run "to a stack"] [lindex $piece 1]
    }
    foreach key [lsort -integer -decreasing -index 3 [dict keys $groups]] {
        lassign $key kind x0 x1 figure words
        set rows [dict get $groups $key]
        puts $report [format "  %s: x %.3f to %.3f um, %d rows from y %.3f to %.3f um, %.3f um %s" \
            $kind [um $x0] [um $x1] [llength $rows] [um [tcl::mathfunc::min {*}$rows]] \
            [um [tcl::mathfunc::max {*}$rows]] [um $figure] $words]
    }
    set verdict [expr {[llength $unreached] || [llength $long] || $loose ? "FAIL" : "ok"}]
    puts $report [format "%s: %s: %d pieces without a stack (worst %.3f um short), %d with a run over %.3f um, %d M1 pieces without a via to M2" \
        $verdict $net_name [llength $unreached] [um $worst_short] [llength $long] [um $limit] $loose]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

puts $report "rail_reach: [expr {$failures ? "FAIL" : "pass"}]"
if {$report ne "stdout"} {
    close $report
}
exit [expr {$failures ? 1 : 0}]
