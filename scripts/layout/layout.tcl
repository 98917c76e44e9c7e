# Macros, supply pins, signal routing and router markers of a routed database

set started [clock milliseconds]
set out_dir $::env(LAYOUT_OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set_thread_count $threads
read_db $::env(LAYOUT_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results {}
proc result {check count text names} {
    lappend ::results [list result $check layout $count $text [lrange $names 0 19]]
}

# Pin shapes of an instance terminal or a port, as {routing level x0 y0 x1 y1}
set rect [odb::Rect]
proc iterm_boxes {iterm} {
    global rect
    set boxes {}
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend boxes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}
proc bterm_boxes {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend boxes [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Macros
# The flow leaves the macros FIRM, which the placers treat as fixed and DEF
# writes as FIXED. A macro is on the grid when its origin is on the
# manufacturing grid and every signal pin is centred on a track of its layer.
set legal_orients {R0 R180 MX MY}
set fixed_states {FIXED FIRM LOCKED}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
proc on_track {level x0 y0 x1 y1} {
    global tracks
    if {![info exists tracks($level)]} {
        set layer [[ord::get_db_tech] findRoutingLayer $level]
        set track_grid [[ord::get_db_block] findTrackGrid $layer]
        set xs {}
        set ys {}
        if {$track_grid ne "NULL"} {
            foreach x [$track_grid getGridX] {
                dict set xs $x 1
            }
            foreach y [$track_grid getGridY] {
                dict set ys $y 1
            }
        }
        set tracks($level) [list [$layer getDirection] $xs $ys]
    }
    lassign $tracks($level) direction xs ys
    if {$direction eq "HORIZONTAL"} {
        return [expr {($y0 + $y1) % 2 == 0 && [dict exists $ys [expr {($y0 + $y1) / 2}]]}]
    }
    return [expr {($x0 + $x1) % 2 == 0 && [dict exists $xs [expr {($x0 + $x1) / 2}]]}]
}
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set faults {}
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "origin off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach pin_box [iterm_boxes $iterm] {
            if {![on_track {*}$pin_box]} {
                incr off_track
            }
        }
    }
    if {$off_track} {
        lappend faults "$off_track pin shapes off the tracks"
    }
    if {[$inst getPlacementStatus] ni $fixed_states} {
        lappend faults [$inst getPlacementStatus]
    }
    if {[$inst getOrient] ni $legal_orients} {
        lappend faults [$inst getOrient]
    }
    if {[llength $faults]} {
        lappend illegal "[$inst getName] [join $faults {, }]"
    }
}
result macros [llength $illegal] "[llength $illegal] of [llength $macros] macros illegal" $illegal

# Supply pins
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] on no net"
        } elseif {[$net getName] ne $supply_net($type)} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        }
    }
}
result supply [llength $unconnected] "[llength $unconnected] of $supply_pins supply pins off VDD and VSS" $unconnected

# Signal routing
# Shapes join where they touch on a layer, a via counting on both of its
# layers with its whole outline. Pins count as shapes too, so that a port
# whose pin lies on a block pin joins it without a wire. The router writes
# every segment as a path of its own, so the wire's encoding carries no
# joints to follow.
proc find_root {node} {
    upvar 1 parent parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc routing_fault {net} {
    array set by_level {}
    set names {}
    foreach iterm [$net getITerms] {
        set node [llength $names]
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach box [iterm_boxes $iterm] {
            lappend by_level([lindex $box 0]) [list $node {*}[lrange $box 1 end]]
        }
    }
    foreach bterm [$net getBTerms] {
        set node [llength $names]
        lappend names [$bterm getName]
        foreach box [bterm_boxes $bterm] {
            lappend by_level([lindex $box 0]) [list $node {*}[lrange $box 1 end]]
        }
    }
    set pins [llength $names]
    if {$pins < 2} {
        return -
    }
    for {set node 0} {$node < $pins} {incr node} {
        set parent($node) $node
    }

    # wire shapes by layer, numbered after the pins
    set count $pins
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::path_iterator begin $wire
        while {[$::path_iterator getNextPath $::wire_path]} {
            while {[$::path_iterator getNextShape $::path_shape]} {
                set shape [$::path_shape cget -shape]
                set box [list $count [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend by_level([[$via getBottomLayer] getRoutingLevel]) $box
                    lappend by_level([[$via getTopLayer] getRoutingLevel]) $box
                } else {
                    lappend by_level([[$shape getTechLayer] getRoutingLevel]) $box
                }
                set parent($count) $count
                incr count
            }
        }
    }

    # touching shapes, by a sweep along x
    set touched {}
    foreach level [array names by_level] {
        set sorted [lsort -integer -index 1 $by_level($level)]
        set length [llength $sorted]
        for {set i 0} {$i < $length} {incr i} {
            lassign [lindex $sorted $i] a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $length} {incr j} {
                lassign [lindex $sorted $j] b bx0 by0 bx1 by1
                if {$bx0 > $ax1} break
                if {$a != $b && $by0 <= $ay1 && $ay0 <= $by1} {
                    set a_root [find_root $a]
                    set b_root [find_root $b]
                    if {$a_root != $b_root} {
                        set parent($a_root) $b_root
                    }
                    dict set touched $a 1
                    dict set touched $b 1
                }
            }
        }
    }

    set pieces {}
    set alone {}
    for {set node 0} {$node < $pins} {incr node} {
        dict set pieces [find_root $node] 1
        if {![dict exists $touched $node]} {
            lappend alone [lindex $names $node]
        }
    }
    if {[dict size $pieces] == 1} {
        return {}
    }
    if {$wire eq "NULL"} {
        return "no wire"
    }
    if {[llength $alone]} {
        return "[llength $alone] of $pins pins unreached ([join [lrange $alone 0 2] {, }])"
    }
    return "[dict size $pieces] pieces"
}
set signal_nets 0
set routing_faults {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set fault [routing_fault $net]
    if {$fault eq "-"} continue
    if {$fault ne {}} {
        lappend routing_faults "[$net getName] $fault"
    }
    incr signal_nets
}
result routing [llength $routing_faults] \
    "[llength $routing_faults] of $signal_nets signal nets of two or more pins unrouted or open" $routing_faults

# Router markers on the final database, and the count of the finishing stage
set drc_file $out_dir/drc.rpt
drt::check_drc -output_file $drc_file
set markers {}
set handle [open $drc_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
        lappend markers $type
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - .* on Layer (\S+)} $line -> x y layer]} {
        lset markers end "[lindex $markers end] on $layer at ($x, $y)"
    }
}
close $handle
set drc_text "[llength $markers] router markers"
set finish [expr {[info exists ::env(LAYOUT_FINISH)] ? $::env(LAYOUT_FINISH) : ""}]
if {$finish ne "" && [file readable $finish]} {
    set handle [open $finish]
    set finish_text [read $handle]
    close $handle
    if {[regexp {router markers (\d+)} $finish_text -> finish_markers]} {
        append drc_text ", $finish_markers in [file tail $finish]"
        if {$finish_markers > 0} {
            lappend markers "$finish_markers markers in $finish"
        }
    } else {
        append drc_text ", no count in $finish"
        lappend markers "no count in $finish"
    }
} elseif {$finish ne ""} {
    append drc_text ", no [file tail $finish]"
}
result drc [llength $markers] $drc_text $markers

# Results
set handle [open $out_dir/layout.result.new w]
foreach line $results {
    puts $handle $line
}
puts $handle [list time layout [expr {([clock milliseconds] - $started) / 1000.0}]]
close $handle
file rename -force $out_dir/layout.result.new $out_dir/layout.result
