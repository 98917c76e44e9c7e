# Spare cell clusters for metal-only changes, shared by both levels

# Cluster content: kind, master and count. The flop is DFFASRHQNx1, which the
# dont-use list keeps from synthesis and repair only: it is the kit's one
# flop with both asynchronous pins.
set spare_kinds {
    inv INVx1_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    dff DFFASRHQNx1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}

# Inputs on the cluster's tie-high cell; all others go to its tie-low cell.
# The flop's clock is held low and its set and reset inactive.
set spare_high_inputs {nand2 {A B} nor2 {A B} oai22 {A1 A2 B1 B2} dff {SETN RESETN}}

# Lattice: rows reach apart, clusters twice that along a row, every other row
# shifted by half, so that no point lies more than reach (Manhattan) from a
# lattice point. Legalization moves a cluster's cells by a few um.
set spare_reach 15.0

# Macros grown by their halo, in database units
proc spare_halos {halo} {
    set block [ord::get_db_block]
    set grow [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    return $boxes
}

# Row pieces that may hold a cluster's centre, by row: the rows less the
# forbidden boxes, each piece cut back by half a cluster at both ends
proc spare_sites {forbidden margin} {
    set block [ord::get_db_block]
    set sites [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach rect $forbidden {
            lassign $rect x0 y0 x1 y1
            if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece lo hi
                if {$x1 <= $lo || $x0 >= $hi} {
                    lappend cut $piece
                    continue
                }
                if {$x0 > $lo} {
                    lappend cut [list $lo $x0]
                }
                if {$x1 < $hi} {
                    lappend cut [list $x1 $hi]
                }
            }
            set pieces $cut
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach piece $pieces {
            lassign $piece lo hi
            if {$hi - $lo >= 2 * $margin} {
                dict lappend sites $y [list [expr {$lo + $margin}] [expr {$hi - $margin}]]
            }
        }
    }
    return $sites
}

# Nearest allowed centre to a point, searched outward row by row
proc spare_nearest {sites ys x y} {
    set best {}
    set best_distance inf
    set start [lsearch -sorted -integer -bisect $ys $y]
    set count [llength $ys]
    foreach step {-1 1} first [list $start [expr {$start + 1}]] {
        for {set index $first} {$index >= 0 && $index < $count} {incr index $step} {
            set row_y [lindex $ys $index]
            set dy [expr {abs($row_y - $y)}]
            if {$dy >= $best_distance} break
            foreach piece [dict get $sites $row_y] {
                lassign $piece lo hi
                set cx [expr {min(max($x, $lo), $hi)}]
                set distance [expr {abs($cx - $x) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $cx $row_y]
                }
            }
        }
    }
    return [list $best $best_distance]
}

# Points along every other row, a micron apart and at both row ends
proc spare_samples {} {
    set block [ord::get_db_block]
    set step [$block getDbUnitsPerMicron]
    set samples {}
    set index 0
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
        if {[incr index] % 2} continue
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
            lappend samples $x $y
        }
        lappend samples [$box xMax] $y
    }
    return $samples
}

# Distance from a point to the nearest centre, by buckets of 20 um
proc spare_bucket_key {x y size} {
    return "[expr {$x / $size}],[expr {$y / $size}]"
}
proc spare_distance {buckets size centres x y} {
    set bx [expr {$x / $size}]
    set by [expr {$y / $size}]
    set best inf
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $buckets $key]} continue
            foreach centre [dict get $buckets $key] {
                lassign $centre cx cy
                set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
            }
        }
    }
    if {$best > 2 * $size} {
        foreach centre $centres {
            lassign $centre cx cy
            set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
        }
    }
    return $best
}

# Cluster centres: the lattice over the box, each point moved to the nearest
# allowed centre if one lies within half the reach, then more centres for
# the points that the lattice leaves beyond the reach, as long as an allowed
# centre lies within the reach of them
proc spare_centres {box forbidden} {
    global spare_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($spare_reach * $dbu)}]
    set sites [spare_sites $forbidden [expr {round(1.8 * $dbu)}]]
    set ys [lsort -integer [dict keys $sites]]

    lassign $box x0 y0 x1 y1
    set rows [expr {int(ceil(double($y1 - $y0) / $reach))}]
    set columns [expr {int(ceil(double($x1 - $x0) / $reach))}]
    set pitch_y [expr {double($y1 - $y0) / $rows}]
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set ::spare_pitch [list [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
    set centres {}
    set bucket [expr {round(20 * $dbu)}]
    set buckets [dict create]
    for {set j 0} {$j <= $rows} {incr j} {
        set y [expr {round($y0 + $j * $pitch_y)}]
        for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
            set x [expr {round($x0 + $i * $pitch_x)}]
            lassign [spare_nearest $sites $ys $x $y] centre distance
            if {$centre eq {} || $distance > $reach / 2} continue
            if {[spare_distance $buckets $bucket $centres {*}$centre] <= $reach / 2} continue
            lappend centres $centre
            dict lappend buckets [spare_bucket_key {*}$centre $bucket] $centre
        }
    }
    set lattice [llength $centres]

    set far {}
    foreach {x y} [spare_samples] {
        set distance [spare_distance $buckets $bucket $centres $x $y]
        if {$distance > $reach} {
            lappend far [list $x $y $distance]
        }
    }
    set unreachable 0
    while {[llength $far]} {
        set far [lsort -integer -decreasing -index 2 $far]
        lassign [lindex $far 0] x y
        set far [lrange $far 1 end]
        lassign [spare_nearest $sites $ys $x $y] centre distance
        if {$centre eq {} || $distance > $reach} {
            incr unreachable
            continue
        }
        lappend centres $centre
        dict lappend buckets [spare_bucket_key {*}$centre $bucket] $centre
        lassign $centre cx cy
        set left {}
        foreach point $far {
            lassign $point px py
            if {abs($cx - $px) + abs($cy - $py) > $reach} {
                lappend left $point
            }
        }
        set far $left
    }
    return [list $centres $lattice $unreachable]
}

# Clusters at the centres, their cells in two lines over neighbouring rows
# and left for legalization. The cells but the flop are dont_touch, so that
# repair neither removes nor resizes them. A dont_touch flop would stop the
# clock tree builder, and one that is tied off gives repair nothing to do.
proc spare_clusters {box forbidden} {
    global spare_kinds spare_high_inputs
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [spare_centres $box $forbidden] centres lattice unreachable
    set ::spare_plan [list [llength $centres] $lattice $unreachable]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        dict set rows [$row_box yMin] [$row getOrient]
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set low [odb::dbNet_create $block "spare_c${index}_low"]
        set high [odb::dbNet_create $block "spare_c${index}_high"]
        set cells {}
        foreach {kind master_name count} $spare_kinds {
            set master [$db findMaster $master_name]
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master "spare_c${index}_${kind}_$k"]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set pin [[$iterm getMTerm] getName]
                    if {$kind eq "tiehi"} {
                        $iterm connect $high
                    } elseif {$kind eq "tielo"} {
                        $iterm connect $low
                    } elseif {[$iterm isInputSignal]} {
                        if {[dict exists $spare_high_inputs $kind] && $pin in [dict get $spare_high_inputs $kind]} {
                            $iterm connect $high
                        } else {
                            $iterm connect $low
                        }
                    }
                }
                if {$kind ne "dff"} {
                    $inst setDoNotTouch 1
                }
                lappend cells $inst
            }
        }

        # two lines, about 3 um each, the second on the row above or below
        set half [expr {[llength $cells] / 2}]
        set row_y [expr {$cy - $row_height / 2}]
        set other_y [expr {[dict exists $rows [expr {$row_y + $row_height}]] ? $row_y + $row_height : $row_y - $row_height}]
        foreach line [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] y [list $row_y $other_y] {
            set width 0
            foreach inst $line {
                incr width [[$inst getMaster] getWidth]
            }
            set x [expr {$cx - $width / 2}]
            set orient [expr {[dict exists $rows $y] ? [dict get $rows $y] : "R0"}]
            foreach inst $line {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
            }
        }
        incr index
    }
}

# Figures of the clusters as placed: count, cells, area, their spread and
# the farthest sampled row point from the nearest cluster's centre, in and
# out of the forbidden boxes
proc spare_report {file forbidden} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters [dict create]
    set cells 0
    set area 0.0
    set flops 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_c(\d+)_} [$inst getName] -> index]} continue
        set box [$inst getBBox]
        dict lappend clusters $index [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr cells
        set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        if {[[$inst getMaster] isSequential]} {
            incr flops
        }
    }
    set centres {}
    set spread 0
    set bucket [expr {round(20 * $dbu)}]
    set buckets [dict create]
    dict for {index points} $clusters {
        set sx 0
        set sy 0
        foreach point $points {
            lassign $point x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $points]}]
        set cy [expr {$sy / [llength $points]}]
        foreach point $points {
            lassign $point x y
            set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
        }
        lappend centres [list $cx $cy]
        dict lappend buckets [spare_bucket_key $cx $cy $bucket] [list $cx $cy]
    }
    set worst 0
    set worst_inside 0
    set inside 0
    foreach {x y} [spare_samples] {
        set distance [spare_distance $buckets $bucket $centres $x $y]
        set forbidden_point 0
        foreach rect $forbidden {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set forbidden_point 1
                break
            }
        }
        if {$forbidden_point} {
            set worst_inside [expr {max($worst_inside, $distance)}]
            incr inside
        } else {
            set worst [expr {max($worst, $distance)}]
        }
    }
    set core [$block getCoreArea]
    set report [open $file w]
    puts $report [format "spare clusters %d, cells %d (%d flops), area %.1f um2 (%.2f%% of the core)" \
        [dict size $clusters] $cells $flops $area [expr {100 * $area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
    if {[info exists ::spare_plan]} {
        lassign $::spare_plan count lattice unreachable
        lassign $::spare_pitch pitch_x pitch_y
        puts $report [format "lattice rows %.2f um apart, clusters %.2f um apart along them, %d clusters on it, %d more at row ends and holes, %d row points beyond reach of an open site" \
            $pitch_y [expr {2 * $pitch_x}] $lattice [expr {$count - $lattice}] $unreachable]
    }
    puts $report [format "cells within %.1f um of their cluster's centre" [expr {double($spread) / $dbu}]]
    puts $report [format "farthest row point from a cluster's centre %.1f um" [expr {double($worst) / $dbu}]]
    if {$inside} {
        puts $report [format "farthest row point in the areas closed to clusters %.1f um (%d points)" \
            [expr {double($worst_inside) / $dbu}] $inside]
    }
    close $report
}
