# Process monitor keep-out in the east arm of the bar

# No cells, no rows and no wires up to M7 inside it. The M8 and M9 mesh
# crosses it, as the power team allows.
set keepout_x [snap [expr {($pair_right(east) + $die_width - $keepout_size) / 2}] 0.054]
set keepout_y [snap [expr {$die_height / 2 - $keepout_size / 2}] 0.27]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}

# Rows stop a margin short of the keep-out, because the grid trims rails
# beside its obstructions and a cell at the very edge would lose its supply.
lassign $keepout x0 y0 x1 y1
set x0 [expr {round(($x0 - $keepout_row_margin) * $dbu)}]
set y0 [expr {round(($y0 - $keepout_row_margin) * $dbu)}]
set x1 [expr {round(($x1 + $keepout_row_margin) * $dbu)}]
set y1 [expr {round(($y1 + $keepout_row_margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $site_width}]
    set east_start [expr {$row_x0 + (($x1 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_x1 - $east_start) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
    }
}
