# Picture of a top layout from its DEF, optionally with markers of a report

source flow/top/setup.tcl
read_lefs
read_def $top_dir/$::env(IMAGE_DEF)

# The grid would hide the cells.
set options {}
foreach net {Power Ground} {
    lappend options -display_option [list Nets/$net false]
}
# Congestion markers, if the global route left any
if {[info exists ::env(IMAGE_MARKERS)] && [file exists $top_dir/reports/$::env(IMAGE_MARKERS)]} {
    gui::load_drc $top_dir/reports/$::env(IMAGE_MARKERS)
}
# The east arm alone: its two key queues and the keep-out, with some margin
set resolution 0.25
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) eq "east_arm"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set boxes {}
    foreach blockage [$block getBlockages] {
        lappend boxes [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $queue_cell && [[$inst getBBox] xMin] > [$die xCenter]} {
            lappend boxes [$inst getBBox]
        }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    lappend options -area [list [expr {[um $x0] - 10}] [expr {[um $y0] - 10}] [expr {[um $x1] + 10}] [expr {[um $y1] + 10}]]
    set resolution 0.05
}
save_image -resolution $resolution {*}$options $top_dir/$::env(IMAGE_FILE)
