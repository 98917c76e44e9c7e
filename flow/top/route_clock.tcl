# Slice clock trim on the detail-routed top: each slice's clock driver and
# the stages ahead of it sized again on extracted parasitics, towards the
# target of flow/top/slice_clock.tcl, and their nets routed again. The
# placement estimate of the clock tree stage reads the slices' offsets up to
# a few ps off extraction. The database is written unchanged when no size
# changes.

source flow/top/corners.tcl
source flow/top/slice_clock.tcl
load_corners $top_dir/7_2_route.odb func
set block [ord::get_db_block]
set report_file $top_dir/reports/slice_clock.txt
set spef_file $top_dir/7_3_clock.spef
file delete $report_file

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::spef_file
    read_spef $::spef_file
}

extract
set inner [slice_inner_late]
set reference [top_reference]
set report [open $report_file w]
puts $report [format "Slice clock trim, target %.1f ps after %s at SS (reference register %.1f ps inside the slice)" \
    $slice_clock_offset $reference $inner]
close $report
report_slice_clock $report_file "As routed, extracted" $reference $inner

# Up to three rounds: the sizes on the wires as routed, then the resized
# cells' nets routed again, which moves the offsets by a ps or two.
set total 0
set total_removed 0
set total_nets 0
set total_moved 0
for {set round 1} {$round <= 3} {incr round} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    foreach slice $slice_instances {
        set driver [slice_clock_driver $slice]
        size_for_offset $slice [list $driver] $slice_clock_offset $reference $inner {}
        set stages [slice_clock_stages $slice]
        if {[llength $stages]} {
            size_for_offset $slice $stages $slice_clock_offset $reference $inner {}
            size_for_offset $slice [list $driver] $slice_clock_offset $reference $inner {}
        }
    }
    set changed {}
    foreach inst [$block getInsts] {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    if {![llength $changed]} {
        global_route -end_incremental
        set report [open $report_file a]
        puts $report "round $round: no size changed"
        close $report
        break
    }
    report_slice_clock $report_file "Round $round, sized on the wires as routed" $reference $inner

    set resized [llength $changed]
    puts "slice clock trim: round $round, $resized cells resized, legalizing"
    # Legalization moves the resized cells and the cells within 5 um of them,
    # whose nets are then routed again too; the rest stay locked. A decap
    # that had to make room is removed, as in the timing ECO.
    set window [expr {5 * [$block getDbUnitsPerMicron]}]
    set boxes {}
    foreach inst $changed {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
            [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
    set decaps {}
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DECAP* $master]} {
            dict set decaps [$inst getName] [$inst getLocation]
            continue
        }
        if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        set near 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set near 1
                break
            }
        }
        if {$near} {
            dict set free [$inst getName] [$inst getLocation]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set removed 0
    foreach {name location} $decaps {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $location} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach {name location} $free {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $location} {
            lappend changed $inst
            incr moved
        }
    }
    check_placement -verbose
    puts "slice clock trim: legalized, $moved cells beside them moved, $removed decaps removed"

    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $top_dir/reports/slice_clock_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    extract
    report_slice_clock $report_file "Round $round, routed again, extracted" $reference $inner
    incr total $resized
    incr total_moved $moved
    incr total_removed $removed
    incr total_nets [dict size $nets]
}
set report [open $report_file a]
puts $report "$total cells resized, $total_moved cells beside them moved, $total_removed decaps removed, $total_nets nets routed again"
close $report
file delete $spef_file
write_db $top_dir/7_3_clock.odb
