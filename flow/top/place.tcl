# Top placement: global placement, scan stitch, spare cells, repair and legal placement

source flow/top/setup.tcl
source flow/spares.tcl
load_stage $top_dir/3_grid.odb
set block [ord::get_db_block]

# Clock muxes beside their pins
# Left to the placer they went where their loads pull them, and test_clk,
# which is only data in func, reached the core mux through 200 um of weak
# repair buffers: the core tree then started 280 ps after the AXI tree in
# shift. Each mux and its select inverter stand in the row at its clock pin.
proc place_at_pin {pin_name cells} {
    set block [ord::get_db_block]
    set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$y < [$row_box yMin] || $y >= [$row_box yMax]} continue
        # taps and other cells already in the row
        set taken {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} continue
            set inst_box [$inst getBBox]
            if {[$inst_box yMax] > [$row_box yMin] && [$inst_box yMin] < [$row_box yMax]} {
                lappend taken [list [$inst_box xMin] [$inst_box xMax]]
            }
        }
        set width 0
        foreach name $cells {
            incr width [[[$block findInst $name] getMaster] getWidth]
        }
        set step [$row getSpacing]
        set x [$row_box xMin]
        while {$x + $width <= [$row_box xMax]} {
            set clash 0
            foreach span $taken {
                if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                    set clash 1
                    break
                }
            }
            if {!$clash} break
            incr x $step
        }
        foreach name $cells {
            set inst [$block findInst $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        return
    }
    error "no row at the pin $pin_name"
}
place_at_pin clk {u_core_clock_mux.u_mux u_core_clock_mux.u_select}
place_at_pin axi_clk {u_axi_clock_mux.u_mux u_axi_clock_mux.u_select}

global_placement -timing_driven -routability_driven -density $place_density
write_db $top_dir/4_global.odb

source flow/top/scan_stitch.tcl

# Revision cells in pairs
# The cell of each bit that drives nothing goes beside the one that drives
# the bit, so that a metal-only revision moves the bit's net by a short wire.
# Both cells and the net are kept from repair, which leaves the net unbuffered.
set revision_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^u_revision\.g_bit\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
        dict set revision_cells $bit $side $inst
    }
}
if {[dict size $revision_cells] != 8} {
    error "[dict size $revision_cells] revision bits found, not 8"
}
set revision_pairs {}
dict for {bit pair} $revision_cells {
    set driver {}
    set other {}
    foreach inst [dict values $pair] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set driver $inst
                set bit_net $net
            } else {
                set other $inst
            }
        }
    }
    if {$driver eq {} || $other eq {}} {
        error "revision bit $bit has no pair of one driving and one free cell"
    }
    lassign [$driver getLocation] x y
    $other setOrient [$driver getOrient]
    $other setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $other setPlacementStatus PLACED
    $driver setDoNotTouch 1
    $other setDoNotTouch 1
    $bit_net setDoNotTouch 1
    lappend revision_pairs $bit $driver $other
}

# Spare clusters over the die, clear of the macro halos, the channels
# between the slices and the process monitor keep-out
# Spares come after the chains are stitched, so their flops stay off them.
set spare_closed [spare_halos $macro_halo]
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    lappend spare_closed [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
}
set margin [expr {round($keepout_row_margin * [$block getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set die [$block getDieArea]
spare_clusters [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $spare_closed

# Port buffers
# Every port but the two clock roots gets a buffer at its pin, and the short
# net between the two is held so that repair keeps the buffer. Those of the
# processing blocks stand in the band of rows between the die edge and the
# slices, the rest at the bar's ends.
set port_buffer_cell BUFx2_ASAP7_75t_R
set die_width [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
set slice_height [um [[[ord::get_db] findMaster $slice_cell] getHeight]]
set bar_low [expr {$edge_band + $slice_height + 2.5}]
set bar_high [expr {$die_height - $edge_band - $slice_height - 2.5}]
set band_middle [expr {($edge_band - $macro_halo) / 2}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {clk axi_clk}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, 1.0), $die_width - 2.0)}]
    if {[string match pb* [$bterm getName]]} {
        set y [expr {$y > $die_height / 2 ? $die_height - $band_middle : $band_middle}]
    } else {
        set y [expr {min(max($y, $bar_low), $bar_high)}]
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port]
    } else {
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port]
    }
    [$bterm getNet] setDoNotTouch 1
    incr port_buffers
}
puts "port buffers: $port_buffers"

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement -report_file_name $top_dir/reports/check_placement.txt
spare_report $top_dir/reports/spares.txt $spare_closed

set report [open $top_dir/reports/spares.txt a]
foreach {bit driver other} $revision_pairs {
    lassign [$driver getLocation] x0 y0
    lassign [$other getLocation] x1 y1
    puts $report [format "revision bit %d: %s drives it, %s stands %.2f um from it" $bit \
        [[$driver getMaster] getName] [[$other getMaster] getName] [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
}
close $report

# supply pins of the lockup latches and the repair buffers
global_connect

write_db $top_dir/5_placed.odb
write_def $top_dir/placed.def
write_verilog $top_dir/placed.v
