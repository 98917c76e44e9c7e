# Top placement: global placement, scan stitch, repair and legal placement

source flow/top/setup.tcl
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

# supply pins of the lockup latches and the repair buffers
global_connect

write_db $top_dir/5_placed.odb
write_def $top_dir/placed.def
write_verilog $top_dir/placed.v
