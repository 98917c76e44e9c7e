# Unconstrained endpoints and constraints that match nothing, one mode at SS

set started [clock milliseconds]
set flow $::env(LAYOUT_FLOW)
set check_mode $::env(LAYOUT_MODE)
set out_dir $::env(LAYOUT_OUT)
source flow/$flow/setup.tcl

read_libraries
read_db $::env(LAYOUT_ODB)
set spef [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set parasitics none
if {$spef ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics $spef
}

# Constraints, with the timer's messages kept
# The routed layout has its clock tree, so the SDC propagates the clocks.
set ::clock_tree_built 1
set mode $check_mode
utl::teeStringBegin
set failed [catch {read_sdc $::env(LAYOUT_SDC)} sdc_error]
set sdc_log [utl::teeStringEnd]

# An object query that finds nothing warns that the object was not found.
# Queries with -quiet stay silent, and the constraints use none.
set unmatched {}
foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[WARNING STA-\d+\] .* not found} $line]} {
        lappend unmatched [string trim $line]
    }
}
if {$failed} {
    lappend unmatched "read_sdc stopped: $sdc_error"
}

# Endpoints and inputs without constraints
proc listed_objects {text header} {
    set count 0
    set names {}
    set other {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[regexp "^Warning: There (?:is|are) (\\d+) $header" $line -> count]} {
            set inside 1
        } elseif {$inside && [regexp {^  (\S.*)$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne "" && ![string match {\[INFO *} $line]} {
            set inside 0
            lappend other [string trim $line]
        }
    }
    return [list $count $names $other]
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
lassign [listed_objects [utl::teeStringEnd] "unconstrained endpoint"] endpoint_count endpoints endpoint_other
utl::teeStringBegin
check_setup -verbose -no_input_delay
lassign [listed_objects [utl::teeStringEnd] "input ports? missing set_input_delay"] input_count inputs

# The count comes from the timer's own line; its list must agree, or the
# output was not understood.
if {[llength $endpoints] != $endpoint_count || [llength $endpoint_other]} {
    set endpoint_count [expr {max($endpoint_count, [llength $endpoints], 1)}]
    lappend endpoints {*}[lmap line $endpoint_other {string cat "check_setup printed: " $line}]
}

# The timer lists an input port that drives nothing among its endpoints,
# although no path ends there, so those go to a note of their own.
proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 1)}]
}
set unloaded {}
set timed {}
foreach name $endpoints {
    if {[unloaded_input $name]} {
        lappend unloaded $name
    } else {
        lappend timed $name
    }
}
if {[llength $unloaded]} {
    set endpoints $timed
    set endpoint_count [expr {$endpoint_count - [llength $unloaded]}]
}

# Results
set result [open $out_dir/timing_$check_mode.result.new w]
puts $result [list result unconstrained $check_mode $endpoint_count \
    "$check_mode $endpoint_count" [lrange $endpoints 0 19]]
puts $result [list result unmatched $check_mode [llength $unmatched] \
    "$check_mode [llength $unmatched]" [lrange $unmatched 0 19]]
puts $result [list note inputs $check_mode $input_count [lrange $inputs 0 19]]
puts $result [list note unloaded $check_mode [llength $unloaded] [lrange $unloaded 0 19]]
puts $result [list input parasitics $check_mode $parasitics]
puts $result [list time "timing $check_mode" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $result
file rename -force $out_dir/timing_$check_mode.result.new $out_dir/timing_$check_mode.result
