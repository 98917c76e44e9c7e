# Banks in one row across the middle, then taps

source flow/slice/setup.tcl
load_stage $slice_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Banks by master, numbered by their generate index
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "bank without an index: [$inst getName]"
    }
    lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
    error "expected 8 banks, found [llength $banks]"
}

set bank_width 8.36
set bank_height 33.6
set channel 14.0
set halo 2.0

# Four mirrored pairs, centred in the quarters of the core. Bank 2p is turned
# MY and bank 2p+1 stays R0, so the pins of both (on the macro's own west edge)
# face the channel between them, where their collars sit; the gaps between
# pairs are the corridors for the egress data. The row's bottom edge sits on
# a multiple of 2.16 um (rows of 0.27, M4 tracks of 0.048) to put the bank
# pins on track.
set pair_width [expr {2 * $bank_width + $channel}]
set y [expr {$core_y0 + $core_height / 2 - $bank_height / 2}]
set y [expr {round($y / 2.16) * 2.16}]
foreach entry $banks {
    lassign $entry index inst
    set pair [expr {$index / 2}]
    set centre [expr {$core_x0 + ($pair + 0.5) * $core_width / 4}]
    if {$index % 2 == 0} {
        set x [expr {$centre - $pair_width / 2}]
        set orient MY
    } else {
        set x [expr {$centre + $channel / 2}]
        set orient R0
    }
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Taps, with the rows cut back by the halo around every bank
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

write_db $slice_dir/2_2_macros.odb
