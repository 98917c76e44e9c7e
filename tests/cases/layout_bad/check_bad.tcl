#!/usr/bin/env tclsh
# Holds the layout check of the bad case to the faults that make_bad.tcl put in
# Usage: check_bad.tcl EXPECTED RESULTS_DIR REPORT

lassign $argv expected_file results_dir report_file
set handle [open $expected_file]
set expected [dict create {*}[concat {*}[split [string trim [read $handle]] "\n"]]]
close $handle

set entries {}
foreach file [glob -nocomplain -directory $results_dir *.result] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[lindex $line 0] eq "result"} {
            lassign $line - check scope count text names
            dict set entries $check $scope [list $count $names]
        }
    }
    close $handle
}

set faults {}
proc expect {check scope count pattern} {
    if {![dict exists $::entries $check $scope]} {
        lappend ::faults "$check $scope: no result"
        return
    }
    lassign [dict get $::entries $check $scope] found names
    if {$found != $count || [llength $names] != $count} {
        lappend ::faults "$check $scope: $found found, $count expected ([join [lrange $names 0 4] {; }])"
        return
    }
    foreach name $names {
        if {![string match $pattern $name]} {
            lappend ::faults "$check $scope: '$name' is not the planted fault"
        }
    }
}
foreach mode {func shift mbist} {
    expect unconstrained $mode 1 [dict get $expected unconstrained]
    expect unmatched $mode 1 "*port '[dict get $expected unmatched]' not found*"
}
expect macros layout 1 "[string map {\\ \\\\ \[ \\\[ \] \\\]} [dict get $expected macros]] * pin shapes off the tracks"
expect supply layout 1 "[dict get $expected supply] on no net"
expect routing layout 1 "[dict get $expected routing] no wire"

# Router markers: some, and every one of them at the moved bank
lassign [dict get $expected macro_area] x0 y0 x1 y1
set margin 0.5
set markers 0
set elsewhere {}
set handle [open $results_dir/drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> mx0 my0 mx1 my1]} continue
    incr markers
    if {$mx0 < $x0 - $margin || $my0 < $y0 - $margin || $mx1 > $x1 + $margin || $my1 > $y1 + $margin} {
        lappend elsewhere "($mx0, $my0)"
    }
}
close $handle
if {$markers == 0} {
    lappend faults "drc: no router marker at the moved bank"
} elseif {[llength $elsewhere]} {
    lappend faults "drc: [llength $elsewhere] markers away from the moved bank ([join [lrange $elsewhere 0 4] {, }])"
}

set handle [open $report_file]
set report [read $handle]
close $handle
set summary "check_layout layout_bad: 6 failures (unconstrained, unmatched, macros, supply, routing, drc)"
if {[string first $summary $report] < 0} {
    lappend faults "the report does not end in '$summary'"
}

if {[llength $faults]} {
    puts "check-layout-bad: the check failed the bad case otherwise than expected"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "check-layout-bad: the bad case fails as expected, with $markers router markers at the moved bank"
