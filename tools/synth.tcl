# Synthesis of one level at the SS corner

# Arguments: TOP NETLIST REPORT_DIR [-sdc FILE] [-blackbox MODULE] [-lib FILE]
# [-define NAME=VALUE] FILE..., from the repository's root. -lib adds a Liberty
# view (a hardened level's) after the memories, -blackbox leaves a module as an
# instance, -define sets a macro of the RTL (the base layers' revision).
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set report_dir [lindex $argv 2]
set sdc_files {}
set black_boxes {}
set extra_libs {}
set defines {}
set sources {}
foreach word [lrange $argv 3 end] {
    if {[info exists option]} {
        lappend $option $word
        unset option
        continue
    }
    switch -- $word {
        -sdc { set option sdc_files }
        -blackbox { set option black_boxes }
        -lib { set option extra_libs }
        -define { set option defines }
        default { lappend sources $word }
    }
}

source flow/common.tcl
set_thread_count 8

# Libraries: standard cells first, since the first sets the units
read_liberty -dont_use $dont_use {*}$std_libs(SS)
read_liberty {*}$macro_libs {*}$extra_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

# Registers as written, for equivalence and the scan budget
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A tie cell of its own for each constant output, so that the scan stitch can
# take the tied scan outputs one by one
set_tie_cells -per_port

# Units stay apart in the names, so that cells and paths can be counted by unit
set_keep_hierarchy -all -across

# Design
set read_options [list -top $top]
foreach module $black_boxes {
    lappend read_options -blackbox $module
}
foreach define $defines {
    lappend read_options -define $define
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Kit cells that the wrappers place (clock gates, clock muxes, synchronizer
# flops) stay as they are; before synthesis no other cell has a kit name.
set kit_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
if {[llength $kit_cells]} {
    set_dont_touch $kit_cells
}
# The layout revision's bits stay nets of their own from the tie cells to the
# ID read logic, so that a metal-only revision can rewire them.
set revision_nets [get_nets -quiet u_revision/revision*]
if {[llength $revision_nets]} {
    set_dont_touch $revision_nets
}

# Constraints of the functional mode
set mode func
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort high

# Reports
file mkdir $report_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells_by_unit.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# Cells, flops and area by unit (the first level of the instance name, bank
# and slice indexes dropped), flops against the scan chains, and the SLVT share
set units {}
set slvt 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set unit top
    if {![regexp {^([^./]+)[./]} $name -> unit] && ![string match *_ASAP7_75t_* $ref]} {
        regsub {[0-9]+$} $name {} unit
    }
    regsub -all {\\?\[[0-9]+\\?\]} $unit {} unit
    set area [get_property [lindex [get_lib_cells */$ref] 0] area]
    set flop [string match {DFF*} $ref]
    foreach key [list $unit total] {
        set entry [expr {[dict exists $units $key] ? [dict get $units $key] : {0 0 0.0}}]
        lassign $entry cells flops sum
        dict set units $key [list [incr cells] [expr {$flops + $flop}] [expr {$sum + $area}]]
    }
    if {[string match {*_SL} $ref]} {
        incr slvt
    }
}
set out [open $report_dir/synth_units.txt w]
puts $out [format "%-12s %8s %8s %10s" unit cells flops "area um2"]
foreach key [concat [lsort [lsearch -all -inline -not -exact [dict keys $units] total]] total] {
    lassign [dict get $units $key] cells flops sum
    puts $out [format "%-12s %8d %8d %10.1f" $key $cells $flops $sum]
}
lassign [dict get $units total] cells flops sum
puts $out [format "flops %d against 8 chains of 1,600 (%d)" $flops 12800]
puts $out [format "SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $out

write_netlist -flat -paths $netlist
