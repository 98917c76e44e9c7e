# Slices at the corners and key queues in the bar

# Each slice keeps its processing-block edge on the band of port buffers
# along the die edge and its spine edge on the bar.
set north_y [expr {$die_height - $edge_band - $slice_height}]
set east_x [expr {$die_width - $slice_side_margin - $slice_width}]
set slice_origin(u_slice0) [list $slice_side_margin $north_y]
set slice_origin(u_slice1) [list $east_x $north_y]
set slice_origin(u_slice2) [list $slice_side_margin $edge_band]
set slice_origin(u_slice3) [list $east_x $edge_band]
foreach name $slice_instances orient $slice_orients {
    place_inst -name $name -location $slice_origin($name) -orientation $orient -status FIRM
}

# The queues stand upright, a pair in each half away from the centre, so the
# stage-2 buses meet at the crossbar between the pairs. The two of a pair
# turn their pins (left edge, M4) to a common gap, where their write buffers
# and tag FIFOs go. y keeps those pins on the M4 tracks.
set bar_bottom [expr {$edge_band + $slice_height}]
set queue_y [expr {$bar_bottom + ($bar - $queue_height) / 2}]
set queue_y [snap $queue_y $m4_pitch [expr {fmod($m4_offset - 0.012 + $m4_pitch, $m4_pitch)}]]
set pair_width [expr {2 * $queue_width + $queue_gap}]
set pair_centre(west) [expr {$die_width / 2 * (1 - $queue_pair_offset)}]
set pair_centre(east) [expr {$die_width / 2 * (1 + $queue_pair_offset)}]
set pair_queues(west) {0 2}
set pair_queues(east) {1 3}

proc queue_instance {index} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::queue_cell
            && [regexp {^g_keyq\\?\[(\d+)\\?\]} [$inst getName] -> found_index]
            && $found_index == $index} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "key queue $index: [llength $found] macros found"
    }
    return [lindex $found 0]
}

# Each queue sits centred between two M5 straps of the grid, because a strap
# that lands on the ends of its M4 supply pins gets no via there.
set strap_step [expr {$strap_pitch / 2}]
set strap_phase [expr {$strap_offset + ($strap_step - fmod($queue_width, $strap_step)) / 2}]
foreach side {west east} {
    set left_x [snap [expr {$pair_centre($side) - $pair_width / 2}] $strap_step $strap_phase]
    set right_x [snap [expr {$left_x + $queue_width + $queue_gap}] $strap_step $strap_phase]
    lassign $pair_queues($side) left_queue right_queue
    place_inst -name [queue_instance $left_queue] -location [list $left_x $queue_y] -orientation MY -status FIRM
    place_inst -name [queue_instance $right_queue] -location [list $right_x $queue_y] -orientation R0 -status FIRM
    set pair_right($side) [expr {$right_x + $queue_width}]
}
