# Floorplan and scan targets of one level, on its placed DEF
#
#   CHECK_LEVEL=top|slice CHECK_DEF=FILE CHECK_SETTINGS=FILE [CHECK_SLICE_LEF=FILE] \
#       openroad -no_init -exit scripts/check_floorplan.tcl
#
# Exits 1 with a line for each failure. The targets are the specification's;
# the settings file is the layout flow's own, held to the same targets.

source flow/common.tcl
set level $::env(CHECK_LEVEL)
source $::env(CHECK_SETTINGS)

# specification targets
set target_ratio 1.4
set ratio_tolerance 0.02
set target_utilization 0.62
set utilization_band {0.60 0.68}
set channel_limit 12.0
set keepout_target 24.0
set chain_count 8
set chain_limit 1600
set layer_limit(slice) M5
set layer_limit(top) M7
set mesh_layers_allowed {M8 M9}
set legal_orients {R0 R180 MX MY}

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc pass {message} {
    puts "ok: $message"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_SLICE_LEF)]} {
    read_lef $::env(CHECK_SLICE_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Macro orientation, both levels
set bad_orients {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] ni $legal_orients} {
        lappend bad_orients "[$inst getName] [$inst getOrient]"
    }
}
if {[llength $bad_orients]} {
    fail "macros turned off the allowed orientations: [join [lrange $bad_orients 0 9] {, }]"
} else {
    pass "macro orientations R0, R180, MX or MY"
}

# Routing layers: no signal wire or pin above the level's limit
set signal_limit [layer_number $layer_limit($level)]
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_limit} {
            lappend high [$net getName]
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $signal_limit} {
                lappend high [$bterm getName]
            }
        }
    }
}
set slice_master [[ord::get_db] findMaster rpk_slice]
if {$level eq "top" && $slice_master ne "NULL"} {
    foreach mterm [$slice_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getRoutingLevel] > [layer_number $layer_limit(slice)]} {
                    lappend high "rpk_slice/[$mterm getName]"
                }
            }
        }
    }
    foreach box [$slice_master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_number $layer_limit(slice)]} {
            lappend high "rpk_slice obstruction on [$layer getName]"
        }
    }
}
set settings_limit [expr {$level eq "top" ? $top_routing_layer : $slice_routing_layer}]
if {$settings_limit ne $layer_limit($level)} {
    fail "settings route the $level to $settings_limit, not $layer_limit($level)"
} elseif {[llength $high]} {
    fail "signal wires or pins above $layer_limit($level): [join [lrange [lsort -unique $high] 0 9] {, }]"
} else {
    pass "signals within $layer_limit($level)"
}

# Pins on their edges
proc edge_of {box} {
    set edges {}
    if {[$box yMax] >= $::die_y1} { lappend edges north }
    if {[$box yMin] <= $::die_y0} { lappend edges south }
    if {[$box xMax] >= $::die_x1} { lappend edges east }
    if {[$box xMin] <= $::die_x0} { lappend edges west }
    return $edges
}
if {$level eq "top"} {
    set edge_rules $pin_edges
} else {
    set edge_rules {
        north {in_* out_*}
        south {key_* asg_* perm_* s2o_* s2i_* tk_* bist_*}
        west {clk rst_n test_mode scan_en scan_in* scan_out*}
    }
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted {}
    foreach {edge patterns} $edge_rules {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {$boxes eq {}} {
        lappend unplaced $name
        continue
    }
    foreach box $boxes {
        if {$wanted ni [edge_of $box]} {
            lappend misplaced "$name ([join [edge_of $box] /] for $wanted)"
            break
        }
    }
}
if {[llength $unplaced] || [llength $misplaced]} {
    fail "pins off their edges: [join [lrange [concat $unplaced $misplaced] 0 9] {, }]"
} else {
    pass "every pin on its edge"
}

# Scan chains: from each scan_in through SI and QN, across buffers, to its scan_out
proc next_scan_flop {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 32 && $queue ne {}} {incr depth} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[$master isBlock]} {
                    set pin [[$iterm getMTerm] getName]
                    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                        return [list block "[$inst getName] $index"]
                    }
                }
                set outputs {}
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend outputs [$other getNet]
                    }
                }
                # buffers and the lockup latches between clock domains
                if {[llength $outputs] == 1 && [regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
                    lappend next [lindex $outputs 0]
                }
            }
        }
        set queue $next
    }
    return {}
}
set first_chain [expr {$level eq "top" ? $scan_first_chain : 0}]
set chains 0
set chain_faults {}
set stitched 0
for {set index $first_chain} {$index < $first_chain + $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$index\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set seen {}
    while 1 {
        set step [next_scan_flop $net]
        lassign $step kind item
        if {$kind eq "flop"} {
            if {[dict exists $seen [$item getName]]} {
                lappend chain_faults "chain $index loops at [$item getName]"
                break
            }
            dict set seen [$item getName] 1
            incr length
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend chain_faults "chain $index ends open at [$item getName]"
                break
            }
        } elseif {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                lappend chain_faults "chain $index ends at $item"
            }
            break
        } else {
            lappend chain_faults "chain $index breaks after $length flops"
            break
        }
    }
    if {$length > $chain_limit} {
        lappend chain_faults "chain $index holds $length flops, over $chain_limit"
    }
    if {$length > 0} {
        incr chains
        incr stitched $length
    }
    puts "scan chain $index: $length flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    lappend chain_faults "$stitched of $scan_flops scan flops on the chains"
}
if {$scan_chains != $chain_count || $scan_chain_limit > $chain_limit} {
    lappend chain_faults "settings ask for $scan_chains chains of up to $scan_chain_limit"
}
if {$chains != $chain_count} {
    lappend chain_faults "$chains chains, not $chain_count"
}
if {[llength $chain_faults]} {
    fail "scan: [join $chain_faults {; }]"
} else {
    pass "$chains scan chains, $stitched flops, none over $chain_limit"
}

if {$level eq "slice"} {
    # Utilization: cells, taps and macros over the rows' extent
    set rows [$block getRows]
    set core_x0 [[[lindex $rows 0] getBBox] xMin]
    set core_y0 [[[lindex $rows 0] getBBox] yMin]
    set core_x1 [[[lindex $rows 0] getBBox] xMax]
    set core_y1 [[[lindex $rows 0] getBBox] yMax]
    foreach row $rows {
        set box [$row getBBox]
        set core_x0 [expr {min($core_x0, [$box xMin])}]
        set core_y0 [expr {min($core_y0, [$box yMin])}]
        set core_x1 [expr {max($core_x1, [$box xMax])}]
        set core_y1 [expr {max($core_y1, [$box yMax])}]
    }
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$area / ([um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]])}]
    lassign $utilization_band low high
    if {$utilization < $low || $utilization > $high} {
        fail [format "slice utilization %.1f%%, outside %.0f to %.0f%% (%.0f%% at freeze plus placement repair)" \
            [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
    } else {
        pass [format "slice utilization %.1f%%" [expr {100 * $utilization}]]
    }
}

if {$level eq "top"} {
    # Die ratio, in the settings and as placed
    set ratio [expr {$die_width / $die_height}]
    if {abs($die_ratio - $target_ratio) > 1e-6 || abs($ratio / $target_ratio - 1) > $ratio_tolerance} {
        fail [format "die %.2f x %.2f um, ratio %.3f against %.1f within %.0f%%" \
            $die_width $die_height $ratio $target_ratio [expr {100 * $ratio_tolerance}]]
    } else {
        pass [format "die %.2f x %.2f um, ratio %.3f" $die_width $die_height $ratio]
    }

    # Slices at their corners, in their orientations, with narrow channels
    set corner_faults {}
    foreach name $slice_instances orient $slice_orients edge {north north south south} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend corner_faults "$name missing"
            continue
        }
        set slice_box($name) [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            lappend corner_faults "$name is [$inst getOrient], not $orient"
        }
        if {$edge ni [edge_of $slice_box($name)]} {
            lappend corner_faults "$name is off the $edge edge"
        }
    }
    if {$corner_faults eq {}} {
        foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
            set channel [um [expr {[$slice_box($east) xMin] - [$slice_box($west) xMax]}]]
            if {$channel > $channel_limit || $channel_max > $channel_limit} {
                lappend corner_faults [format "channel between %s and %s is %.2f um" $west $east $channel]
            }
            puts [format "channel between %s and %s: %.2f um" $west $east $channel]
        }
    }
    if {[llength $corner_faults]} {
        fail "slices: [join $corner_faults {; }]"
    } else {
        pass "slices at the corners, channels within $channel_limit um"
    }

    # Keep-out: a hard placement blockage of 24 x 24 um in the east half,
    # obstructions on M1 to M7 over it, and no cell or signal wire inside
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && abs([um [$box getDX]] - $keepout_target) < 0.01
            && abs([um [$box getDY]] - $keepout_target) < 0.01} {
            set keepout $box
        }
    }
    set keepout_faults {}
    if {$keepout eq {}} {
        lappend keepout_faults "no $keepout_target um placement blockage"
    } else {
        set kx0 [$keepout xMin]
        set ky0 [$keepout yMin]
        set kx1 [$keepout xMax]
        set ky1 [$keepout yMax]
        if {$kx0 < ($die_x0 + $die_x1) / 2} {
            lappend keepout_faults "keep-out is not in the east half"
        }
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        foreach layer $keepout_layers {
            if {$layer ni $covered} {
                lappend keepout_faults "no $layer obstruction over it"
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $keepout_layers} {
                lappend keepout_faults "settings leave $layer open"
            }
        }
        proc overlaps {box x0 y0 x1 y1} {
            return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
        }
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
                lappend keepout_faults "cell [$inst getName] inside"
            }
        }
        foreach net [$block getNets] {
            set shapes {}
            if {[$net isSpecial]} {
                foreach swire [$net getSWires] {
                    lappend shapes {*}[$swire getWires]
                }
            } elseif {[$net getWire] ne "NULL"} {
                set shapes [[$net getWire] getShapes]
            }
            foreach shape $shapes {
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {$layer ni $mesh_layers_allowed && [overlaps $shape $kx0 $ky0 $kx1 $ky1]} {
                    lappend keepout_faults "[$net getName] on $layer inside"
                    break
                }
            }
        }
    }
    if {[llength $keepout_faults]} {
        fail "keep-out: [join [lrange $keepout_faults 0 9] {; }]"
    } else {
        pass "keep-out empty of cells and wires below M8"
    }
}

if {[llength $failures]} {
    puts "check_floorplan $level: [llength $failures] failures"
    exit 1
}
puts "check_floorplan $level: pass"
exit 0
