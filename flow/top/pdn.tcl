# Top power grid: rails and M5 straps in the spine, an M8 and M9 mesh over the die

source flow/top/setup.tcl
read_lefs
read_db $top_dir/2_scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh carries the supply pins. M8 and M9 straps cross the keep-out,
# nothing else of the grid does.
define_pdn_grid -name top -voltage_domains CORE -pins $grid_pin_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid top -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
# The bar's rails reach the mesh only through the thin M5 straps, and the
# slices draw their whole current through the stacks under the M8 straps, so
# M8 stands at half the M9 pitch, one strap on the die's centre line. The
# lowest and highest straps are VDD, 1 um from the bands' inner VDD straps,
# since the generator drops a band strap of the other net beside them.
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set m8_step [expr {$mesh_pitch(M8) / 2}]
set band_top [expr {$band_strap_inset + 2 * $band_strap_width + $band_strap_spacing}]
set m8_offset [expr {fmod($die_height / 2, $m8_step)}]
while {$m8_offset - $mesh_width / 2 < $band_top + $band_strap_spacing} {
    set m8_offset [expr {$m8_offset + $m8_step}]
}
set m8_count [expr {int(($die_height - 2 * $m8_offset) / $mesh_pitch(M8))}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch(M8) -offset $m8_offset \
    -number_of_straps $m8_count -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch(M9) -offset 2.0 \
    -extend_to_boundary
# The rows of port buffers along the north and south edges are only 2 um
# deep, between the die edge and the slices' halo, where the mesh above has
# no strap. Each band gets a narrow M8 pair of its own over its rows, which
# its M5 straps and the M9 straps join.
set band_offset(VSS) [expr {$band_strap_inset + $band_strap_width / 2}]
set band_offset(VDD) [expr {$band_offset(VSS) + $band_strap_width + $band_strap_spacing}]
foreach net {VDD VSS} {
    add_pdn_stripe -grid top -layer M8 -nets $net -width $band_strap_width -offset $band_offset($net) \
        -pitch [expr {$die_height - 2 * $band_offset($net)}] -number_of_straps 2 -extend_to_boundary
}
add_pdn_connect -grid top -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid top -layers [list [lindex $rail_layers 1] $strap_layer]

# Stacks from M5 to M8 pass V6, whose default arrays stand too close for the
# kit's rules, and the M8 to M9 arrays need a wider pitch for the same reason.
# Split cuts are no cure: each cut then gets its own M6 and M7 pad, and
# those break the end-of-line rules. A stack across the whole M8 strap leaves
# an M6 pad 1.5 um tall, over the M6 width limit of 0.64 um, so the arrays
# take seven rows.
add_pdn_connect -grid top -layers [list $strap_layer M8] -cut_pitch 0.078 -max_rows $mesh_cut_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices join the mesh from their own M5 straps. The halo keeps the spine's
# M5 straps off the slice edges, where they would stand too close to the
# slices' own supply shapes.
define_pdn_grid -macro -name slices -cells $slice_cell -voltage_domains CORE -orient {R0 R180 MX MY} \
    -halo $macro_halo
add_pdn_connect -grid slices -layers [list $strap_layer M8] -cut_pitch 0.078 -max_rows $mesh_cut_rows

# key queues join the spine straps from their M4 pins
define_pdn_grid -macro -name queues -cells $queue_cell -voltage_domains CORE -orient {R0 R180 MX MY} \
    -halo $macro_halo
add_pdn_connect -grid queues -layers [list M4 $strap_layer]

pdngen

write_db $top_dir/3_grid.odb
