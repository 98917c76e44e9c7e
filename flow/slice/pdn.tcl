# Supply grid: M1 and M2 rails, M5 straps that are also the slice's supply pins

source flow/slice/setup.tcl
load_stage $slice_dir/2_2_macros.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Core grid
# The straps run across the banks, which block M1 to M4 only. The top feeds
# them from its M8 and M9 mesh through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, VSS then VDD in each pair
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 2.7
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_step [expr {$strap_width + $strap_spacing}]
set pairs [expr {int(($core_x1 - $core_x0 - $strap_offset - $pair_step) / $strap_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset

# Straps at the rail ends
# The bank halos cut the rows, and the rail pieces beside them would end up
# to 5.3 um from the nearest stack of the regular straps (2.9 um at the west
# core edge), fed only along the rail. Where a rail end has no stack of one
# net within half a pitch, a pair stands 0.1 um inside the end, or further
# in where it must keep 0.2 um clear of a regular strap. The regular straps
# keep their places, and with them the top's stacks onto the slice pins.
set reach [expr {$strap_pitch / 2}]
set clearance 0.2
set regular {}
for {set index 0} {$index < $pairs} {incr index} {
    set vss [expr {$core_x0 + $strap_offset + $index * $strap_pitch}]
    lappend regular [list $vss VSS] [list [expr {$vss + $pair_step}] VDD]
}
set ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    dict set ends [list $x0 $x1 left] 1
    dict set ends [list $x0 $x1 right] 1
}
set end_pairs {}
foreach end [dict keys $ends] {
    lassign $end x0 x1 side
    set run(VSS) 1e9
    set run(VDD) 1e9
    foreach strap $regular {
        lassign $strap x net
        if {$x < $x0 || $x > $x1} continue
        set run($net) [expr {min($run($net), $side eq "left" ? $x - $x0 : $x1 - $x)}]
    }
    if {max($run(VSS), $run(VDD)) <= $reach} continue

    # Pair extent from the rail end inwards
    set near 0.1
    set moved 1
    while {$moved} {
        set moved 0
        if {$side eq "left"} {
            set left [expr {$x0 + $near}]
        } else {
            set left [expr {$x1 - $near - $pair_width}]
        }
        set right [expr {$left + $pair_width}]
        foreach strap $regular {
            set x [lindex $strap 0]
            set strap_left [expr {$x - $strap_width / 2}]
            set strap_right [expr {$x + $strap_width / 2}]
            if {$strap_right + $clearance <= $left || $strap_left - $clearance >= $right} continue
            set near [expr {$side eq "left" ? $strap_right + $clearance - $x0 : $x1 - $strap_left + $clearance}]
            set moved 1
        }
    }
    dict set end_pairs [format %.3f [expr {$left + $strap_width / 2}]] 1
}
foreach vss [lsort -real [dict keys $end_pairs]] {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset [format %.3f [expr {$vss - $core_x0}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 2.0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $slice_dir/2_3_pdn.odb
