# Pins by edge and lane

source flow/slice/setup.tcl
load_stage $slice_dir/2_3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set corner 2.0

# Ordered pin lists: the processing block's ports north, the spine's south.
# The bits of lane k (bank k, record position k) take the k-th eighth of
# each edge, over their bank.
set north {}
set south {}
for {set k 0} {$k < 8} {incr k} {
    for {set bit [expr {64 * $k}]} {$bit < 64 * ($k + 1)} {incr bit} {
        lappend north "in_data\[$bit\]" "out_data\[$bit\]"
        lappend south "s2i_data\[$bit\]" "s2o_data\[$bit\]"
    }
    for {set bit [expr {512 + 8 * $k}]} {$bit < 512 + 8 * ($k + 1)} {incr bit} {
        lappend south "s2i_data\[$bit\]" "s2o_data\[$bit\]"
    }
    for {set bit [expr {16 * $k}]} {$bit < 16 * ($k + 1)} {incr bit} {
        lappend north "in_key\[$bit\]"
        lappend south "key_keys\[$bit\]"
    }
    for {set bit [expr {10 * $k}]} {$bit < 10 * ($k + 1)} {incr bit} {
        lappend south "asg_dest\[$bit\]"
    }
    lappend north "in_mask\[$k\]" "out_lane_valid\[$k\]"
    lappend south "key_mask\[$k\]" "asg_mask\[$k\]" "tk_lane_valid\[$k\]" "bist_fail\[$k\]"
    foreach bit [list [expr {3 * $k}] [expr {3 * $k + 1}] [expr {3 * $k + 2}]] {
        lappend north "out_slot\[$bit\]"
        lappend south "tk_slot\[$bit\]"
    }
    foreach bit [list [expr {2 * $k}] [expr {2 * $k + 1}]] {
        lappend north "out_group\[$bit\]" "out_record\[$bit\]"
    }

    # Handshakes and control in the middle of each edge
    if {$k == 3} {
        lappend north in_valid in_first in_ready out_valid out_ready
        lappend south key_valid {key_slot[0]} {key_slot[1]} {key_slot[2]} {key_group[0]} {key_group[1]} \
            asg_valid {asg_slot[0]} {asg_slot[1]} {asg_slot[2]} {asg_group[0]} {asg_group[1]} \
            perm_valid {perm_dest[0]} {perm_dest[1]} s2o_sent {s2o_dest[0]} {s2o_dest[1]} \
            s2i_valid tk_valid bist_run bist_done
    }
}
# Clock, reset and test at the inner corner, low on the east edge: in every
# orientation that corner lies by the die centre, so the four clock pins are
# reached through branches of equal length.
set east {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend east rst_n test_mode clk scan_en
for {set chain 4} {$chain < 8} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Every port once
set placed [concat $north $south $east]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "pin [$bterm getName] has no edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    error "a pin is listed twice"
}

# M5 tracks on the north and south edges, clear of the supply straps; a
# pin's location is its centre
set free {}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu - 0.048}] [expr {double([$box xMax]) / $dbu + 0.048}]]
        }
    }
}
for {set x 0.012} {$x < $die_width - $corner} {set x [expr {$x + 0.048}]} {
    if {$x < $corner} continue
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free [format %.3f $x]
    }
}

foreach {edge y} [list north [expr {$die_height - 0.096}] south 0.096] {
    set pins [set $edge]
    set tracks [llength $free]
    if {2 * [llength $pins] > $tracks} {
        error "$edge edge: [llength $pins] pins on $tracks free tracks"
    }
    set step [expr {double($tracks) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

# East edge, on M4 tracks eight apart from 4 um up
set y 4.044
foreach pin $east {
    place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.096}] $y] -pin_size {0.192 0.024} \
        -force_to_die_boundary
    set y [expr {$y + 0.384}]
}

write_db $slice_dir/2_4_pins.odb
