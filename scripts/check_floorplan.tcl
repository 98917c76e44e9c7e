# Floorplan, scan and threshold targets of one level, on its placed or routed DEF
#
#   CHECK_LEVEL=top|slice CHECK_DEF=FILE CHECK_SETTINGS=FILE [CHECK_SLICE_LEF=FILE] [CHECK_NETLIST=FILE]
#
# Each target gets a line with its figure and limit, and a miss exits 1. The
# limits are the specification's, and the flow's settings are held to them too.
# CHECK_NETLIST is the slice's synthesized netlist, by default build/slice/synth.v.

source flow/common.tcl
set level $::env(CHECK_LEVEL)
source $::env(CHECK_SETTINGS)

# specification targets
set target_ratio 1.4
set ratio_tolerance 0.02
set target_utilization 0.62
set floorplan_tolerance 0.01
set utilization_band {0.60 0.68}
set channel_limit 12.0
set keepout_target 24.0
set chain_count 8
set chain_limit 1600
set slvt_limit 0.35
set layer_limit(slice) M5
set layer_limit(top) M7
set mesh_layers_allowed {M8 M9}
set legal_orients {R0 R180 MX MY}

set failures {}
proc judge {met target figure limit} {
    if {$met} {
        puts "ok: $target: $figure (limit: $limit)"
    } else {
        lappend ::failures $target
        puts "FAIL: $target: $figure (limit: $limit)"
    }
}
proc first_ten {items} {
    if {[llength $items] > 10} {
        return "[join [lrange $items 0 9] {, }] and [expr {[llength $items] - 10}] more"
    }
    return [join $items {, }]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_SLICE_LEF)]} {
    read_lef $::env(CHECK_SLICE_LEF)
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc area_of {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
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

# Routed shapes of a signal net as {layer x0 y0 x1 y1}, each via on both of
# its metal layers
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
        while {[$::path_iterator getNextShape $::path_shape]} {
            set shape [$::path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list [$via getBottomLayer] {*}$box] [list [$via getTopLayer] {*}$box]
            } else {
                lappend shapes [list [$shape getTechLayer] {*}$box]
            }
        }
    }
    return $shapes
}

# Macro orientation
set macros 0
set bad_orients {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni $legal_orients} {
        lappend bad_orients "[$inst getName] [$inst getOrient]"
    }
}
set figure "[llength $bad_orients] of $macros macros in another orientation"
if {[llength $bad_orients]} {
    append figure " ([first_ten $bad_orients])"
}
judge [expr {[llength $bad_orients] == 0}] "macro orientation" $figure "R0, R180, MX or MY"

# Routing layers: signal wires and pins, and at the top the slice's own pins
# and obstructions
set signal_limit [layer_number $layer_limit($level)]
set highest 0
set high {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set shapes [wire_shapes $net]
    if {$shapes ne {}} {
        incr routed
    }
    set net_high 0
    foreach shape $shapes {
        set number [[lindex $shape 0] getRoutingLevel]
        set highest [expr {max($highest, $number)}]
        set net_high [expr {max($net_high, $number)}]
    }
    if {$net_high > $signal_limit} {
        lappend high [$net getName]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set above 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set number [[$box getTechLayer] getRoutingLevel]
            set highest [expr {max($highest, $number)}]
            if {$number > $signal_limit} {
                set above 1
            }
        }
    }
    if {$above} {
        lappend high "pin [$bterm getName]"
    }
}
set slice_master [$db findMaster rpk_slice]
if {$level eq "top" && $slice_master ne "NULL"} {
    set slice_limit [layer_number $layer_limit(slice)]
    foreach mterm [$slice_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $slice_limit} {
                    lappend high "rpk_slice/[$mterm getName]"
                }
            }
        }
    }
    foreach box [$slice_master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $slice_limit} {
            lappend high "rpk_slice obstruction on [$layer getName]"
        }
    }
}
set settings_limit [expr {$level eq "top" ? $top_routing_layer : $slice_routing_layer}]
set highest_name [expr {$highest ? [[$tech findRoutingLayer $highest] getName] : "none"}]
set figure "highest signal layer $highest_name over $routed routed nets and the pins, settings $settings_limit"
set high [lsort -unique $high]
if {[llength $high]} {
    append figure ", [llength $high] above ([first_ten $high])"
}
judge [expr {$settings_limit eq $layer_limit($level) && [llength $high] == 0}] "routing layers" $figure \
    "signals on $layer_limit($level) and below"

# Pins on their edges
proc edge_of {box {band 0}} {
    set edges {}
    if {[$box yMax] >= $::die_y1 - $band} { lappend edges north }
    if {[$box yMin] <= $::die_y0 + $band} { lappend edges south }
    if {[$box xMax] >= $::die_x1 - $band} { lappend edges east }
    if {[$box xMin] <= $::die_x0 + $band} { lappend edges west }
    return $edges
}
if {$level eq "top"} {
    set edge_rules $pin_edges
} else {
    set edge_rules {
        north {in_* out_*}
        south {key_* asg_* perm_* s2o_* s2i_* tk_* bist_*}
        east {clk rst_n test_mode scan_en scan_in* scan_out*}
    }
}
set pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set name [$bterm getName]
    set wanted none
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
        lappend misplaced "$name (unplaced)"
        continue
    }
    foreach box $boxes {
        if {$wanted ni [edge_of $box]} {
            lappend misplaced "$name ([join [edge_of $box] /] for $wanted)"
            break
        }
    }
}
set figure "[llength $misplaced] of $pins pins off their edge"
if {[llength $misplaced]} {
    append figure " ([first_ten $misplaced])"
}
set rules {}
foreach {edge patterns} $edge_rules {
    lappend rules "$edge [join $patterns { }]"
}
judge [expr {[llength $misplaced] == 0}] "pin sides" $figure [join $rules {; }]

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
                # buffers, inverters and the lockup latches between clock domains
                if {[llength $outputs] == 1 && [regexp {^(BUF|INV|CKINV|HB|DLL)} [$master getName]]} {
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
set lengths {}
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
        lappend chain_faults "chain $index holds $length flops"
    }
    if {$length > 0} {
        incr chains
        incr stitched $length
        lappend lengths $length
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
    lappend chain_faults "[expr {$scan_flops - $stitched}] scan flops off the chains"
}
if {$scan_chains != $chain_count || $scan_chain_limit > $chain_limit} {
    lappend chain_faults "settings ask for $scan_chains chains of up to $scan_chain_limit"
}
if {$chains != $chain_count} {
    lappend chain_faults "$chains chains, not $chain_count"
}
if {[llength $lengths]} {
    set figure "$chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
        $stitched of $scan_flops scan flops stitched"
} else {
    set figure "no chain"
}
if {[llength $chain_faults]} {
    append figure " ([join $chain_faults {; }])"
}
judge [expr {[llength $chain_faults] == 0}] "scan chains" $figure "$chain_count chains of at most $chain_limit flops"

# SLVT share of the cells, by the flavour that ends the kit's cell names; fill,
# decap and taps do not count
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set unflavoured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [area_of $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        incr unflavoured
    } elseif {$flavour eq "SL"} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
set figure [format "%d of %d cells (%.1f%%), %.1f%% of their area" $slvt $cells [expr {100 * $share}] \
    [expr {$cell_area > 0 ? 100 * $slvt_area / $cell_area : 0.0}]]
if {$unflavoured} {
    append figure ", $unflavoured cells of no flavour"
}
judge [expr {$share <= $slvt_limit && $cells > 0}] "SLVT share" $figure \
    [format "%.0f%% of cells" [expr {100 * $slvt_limit}]]

if {$level eq "slice"} {
    # Core: the rows' extent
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
    set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]

    # Utilization as laid out: cells, taps and macros. The band allows for
    # placement repair only, so a routed layout, which also carries the clock
    # tree and the hold buffers, gets its figure printed but not judged.
    set area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [area_of $master]}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + [area_of $master]}]
        }
    }
    set utilization [expr {$area / $core_area}]
    set figure [format "%.1f%% of %.1f um2" [expr {100 * $utilization}] $core_area]
    lassign $utilization_band low high
    if {$routed} {
        puts "note: slice utilization as routed: $figure"
    } else {
        judge [expr {$utilization >= $low && $utilization <= $high}] "slice utilization as placed" $figure \
            [format "%.0f to %.0f%%, the %.0f%% of the floorplan plus placement repair" \
                [expr {100 * $low}] [expr {100 * $high}] [expr {100 * $target_utilization}]]
    }

    # Utilization at floorplan: the synthesized cells, each flop counted as
    # its scan twin, with the macros of the netlist and the taps of the layout
    set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build_dir/slice/synth.v"}]
    set limit [format "%.0f%% within %.0f point" [expr {100 * $target_utilization}] [expr {100 * $floorplan_tolerance}]]
    set synth_area 0.0
    set synth_cells 0
    if {[catch {open $netlist} file]} {
        judge 0 "slice utilization at floorplan" "no netlist at $netlist" $limit
    } else {
        while {[gets $file line] >= 0} {
            if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell]} continue
            if {[regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $cell -> plain flavour]
                && [dict exists $scan_twins $plain]} {
                set cell [dict get $scan_twins $plain]_ASAP7_75t_$flavour
            }
            set master [$db findMaster $cell]
            if {$master eq "NULL"} continue
            incr synth_cells
            set synth_area [expr {$synth_area + [area_of $master]}]
        }
        close $file
        set utilization [expr {($synth_area + $tap_area) / $core_area}]
        judge [expr {$synth_cells > 0 && abs($utilization - $target_utilization) <= $floorplan_tolerance}] \
            "slice utilization at floorplan" \
            [format "%.1f%% (%d cells and macros of the netlist, %.0f um2 with taps)" \
                [expr {100 * $utilization}] $synth_cells [expr {$synth_area + $tap_area}]] $limit
    }
}

if {$level eq "top"} {
    # Die ratio, in the settings and as laid out
    set ratio [expr {$die_width / $die_height}]
    judge [expr {abs($die_ratio - $target_ratio) < 1e-6 && abs($ratio / $target_ratio - 1) <= $ratio_tolerance}] \
        "die ratio" [format "%.2f x %.2f um, ratio %.3f, settings %.2f" $die_width $die_height $ratio $die_ratio] \
        [format "%.1f within %.0f%%" $target_ratio [expr {100 * $ratio_tolerance}]]

    # Slices at their corners, in their orientations, with narrow channels.
    # A slice's processing-block edge may stand off the die edge by the band
    # of port buffer rows.
    set band [expr {[info exists edge_band] ? round($edge_band * $dbu) : 0}]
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
        if {$edge ni [edge_of $slice_box($name) $band]} {
            lappend corner_faults "$name is off the $edge edge"
        }
    }
    set channels {}
    if {$corner_faults eq {}} {
        foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
            set channel [um [expr {[$slice_box($east) xMin] - [$slice_box($west) xMax]}]]
            lappend channels [format "%.2f um" $channel]
            if {$channel > $channel_limit} {
                lappend corner_faults [format "channel between %s and %s is %.2f um" $west $east $channel]
            }
        }
    }
    if {$channel_max > $channel_limit} {
        lappend corner_faults "settings allow $channel_max um"
    }
    set figure "channels [join $channels { and }], settings $channel_max um"
    if {[llength $corner_faults]} {
        append figure " ([join $corner_faults {; }])"
    }
    judge [expr {[llength $corner_faults] == 0}] "slices and channels" $figure \
        "slices at the corners as [join $slice_orients {, }], channels of at most $channel_limit um"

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
        set figure "no $keepout_target um placement blockage"
    } else {
        set kx0 [$keepout xMin]
        set ky0 [$keepout yMin]
        set kx1 [$keepout xMax]
        set ky1 [$keepout yMax]
        set figure [format "%.1f x %.1f um at (%.2f, %.2f)" [um [expr {$kx1 - $kx0}]] [um [expr {$ky1 - $ky0}]] \
            [um $kx0] [um $ky0]]
        if {$kx0 < ($die_x0 + $die_x1) / 2} {
            lappend keepout_faults "not in the east half"
        }
        set covered {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
                lappend covered [[$box getTechLayer] getName]
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7} {
            if {$layer ni $covered} {
                lappend keepout_faults "no $layer obstruction over it"
            }
            if {$layer ni $keepout_layers} {
                lappend keepout_faults "settings leave $layer open"
            }
        }
        proc overlaps {x0 y0 x1 y1} {
            return [expr {$x1 > $::kx0 && $x0 < $::kx1 && $y1 > $::ky0 && $y0 < $::ky1}]
        }
        set inside_cells {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst isPlaced] && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend inside_cells [$inst getName]
            }
        }
        set inside_nets {}
        foreach net [$block getNets] {
            if {[$net isSpecial]} {
                foreach swire [$net getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia]} continue
                        if {[[$box getTechLayer] getName] ni $mesh_layers_allowed
                            && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                            lappend inside_nets "[$net getName] on [[$box getTechLayer] getName]"
                            break
                        }
                    }
                }
                continue
            }
            foreach shape [wire_shapes $net] {
                lassign $shape layer x0 y0 x1 y1
                if {[overlaps $x0 $y0 $x1 $y1]} {
                    lappend inside_nets "[$net getName] on [$layer getName]"
                    break
                }
            }
        }
        set inside_nets [lsort -unique $inside_nets]
        append figure ", cells inside [llength $inside_cells], nets inside [llength $inside_nets]"
        if {[llength $inside_cells]} {
            lappend keepout_faults "cells [first_ten $inside_cells]"
        }
        if {[llength $inside_nets]} {
            lappend keepout_faults "nets [first_ten $inside_nets]"
        }
    }
    if {[llength $keepout_faults]} {
        append figure " ([join $keepout_faults {; }])"
    }
    judge [expr {$keepout ne {} && [llength $keepout_faults] == 0}] "keep-out" $figure \
        "$keepout_target x $keepout_target um in the east half, blocked on M1 to M7, only M8 and M9 supply inside"
}

if {[llength $failures]} {
    puts "check_floorplan $level: [llength $failures] failures"
    exit 1
}
puts "check_floorplan $level: pass"
exit 0
