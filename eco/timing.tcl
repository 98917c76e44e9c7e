# Timing ECO on a detail-routed level, in one mode: setup at SS and hold at
# FF on extracted parasitics, and a repair without a new placement where
# either misses. Writes the database unchanged when nothing misses.

set level $::env(LEVEL)
set sdc_mode $::env(ECO_MODE)
set checks [expr {$sdc_mode eq "func" ? {setup hold} : {hold}}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# The top times the slices by their budget views, as its layout stages do,
# so that the routed top keeps each slice's budgets (margins.txt); the
# routed timing and sign-off read the abstracts, which are less strict.
if {$level eq "top"} {
    set slice_view budget
}
source flow/$level/corners.tcl
set level_dir [expr {$level eq "top" ? $top_dir : $slice_dir}]
set report_dir $level_dir/reports
load_corners $::env(ECO_INPUT) $sdc_mode
set block [ord::get_db_block]
set report_file $::env(ECO_REPORT)
set spef_file [file rootname $::env(ECO_OUTPUT)]_$sdc_mode.spef

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::spef_file
    read_spef $::spef_file
}

proc report_slack {title} {
    set report [open $::report_file a]
    puts $report "$title"
    puts $report "setup WNS [format %.1f [worst_slack -max -corner SS]] ps, TNS [format %.1f [total_negative_slack -max -corner SS]] ps at SS"
    puts $report "hold WNS [format %.1f [worst_slack -min -corner FF]] ps, TNS [format %.1f [total_negative_slack -min -corner FF]] ps at FF"
    close $report
}

# Before
extract
set report [open $report_file a]
puts $report "rpk_$level, mode $sdc_mode, setup margin $setup_margin ps, hold margin $hold_margin ps, from [file tail $::env(ECO_INPUT)]"
close $report
report_slack "before"
set misses {}
if {"setup" in $checks && [worst_slack -max -corner SS] < $setup_margin} {
    lappend misses setup
}
if {"hold" in $checks && [worst_slack -min -corner FF] < $hold_margin} {
    lappend misses hold
}
if {![llength $misses]} {
    set report [open $report_file a]
    puts $report "nothing misses in mode $sdc_mode: database written unchanged\n"
    close $report
    puts "timing ECO: nothing misses in mode $sdc_mode, database written unchanged"
    write_db $::env(ECO_OUTPUT)
    file delete $spef_file
    exit
}
puts "timing ECO: $misses missed in mode $sdc_mode, repairing"

# Cells as routed, to tell the new and resized ones afterwards
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
if {"setup" in $misses} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
}
if {"hold" in $misses} {
    repair_timing -hold -hold_margin $hold_margin
}

# Legalization moves only the new and resized cells. Decaps are left free,
# and any that had to make room is removed: moved, it could land on wires
# already routed next to it.
set changed {}
set decaps {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master]} {
        dict set decaps $name [$inst getLocation]
    } elseif {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
set removed 0
foreach {name location} $decaps {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new or resized cell go, and are routed again.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc_$sdc_mode.rpt -droute_end_iter 64 -verbose 1
global_connect

# After
extract
set report [open $report_file a]
puts $report "repaired [join $misses { and }]: [llength $changed] cells new or resized, $removed decaps removed, [dict size $nets] nets rerouted"
close $report
report_slack "after"
set report [open $report_file a]
puts $report ""
close $report
file delete $spef_file
write_db $::env(ECO_OUTPUT)
