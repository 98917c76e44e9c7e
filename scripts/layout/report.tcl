#!/usr/bin/env tclsh
# Layout check report of one level, from the results of its sessions
# Usage: report.tcl LEVEL RESULTS_DIR REPORT PENDING MODE...

if {[llength $argv] < 5} {
    puts stderr "usage: report.tcl LEVEL RESULTS_DIR REPORT PENDING MODE..."
    exit 2
}
lassign $argv level results_dir report_file pending_file
set modes [lrange $argv 4 end]

# Checks, by mode or of the whole layout
set checks {
    unconstrained modes "unconstrained endpoints"
    unmatched modes "warnings of SDC queries that match nothing"
    macros layout ""
    supply layout ""
    routing layout ""
    drc layout ""
}
set note_kinds {
    inputs "inputs without a delay"
    unloaded "inputs that drive nothing, which the timer lists as endpoints"
}

# Pending rows of this level
set pending {}
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} continue
        set parts [split $key ":"]
        if {[llength $parts] == 2 && [lindex $parts 0] eq $level} {
            lappend pending [lindex $parts 1]
        }
    }
    close $handle
}

# Results of every session that finished
set entries {}
set times {}
set parasitics {}
set sessions {}
foreach file [lsort [glob -nocomplain -directory $results_dir *.result]] {
    lappend sessions [file rootname [file tail $file]]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        switch -- [lindex $line 0] {
            result {
                lassign $line - check scope count text names
                dict set entries $check $scope [list $count $text $names]
            }
            note {
                lassign $line - kind scope count names
                dict set entries $kind $scope [list $count "$scope $count" $names]
            }
            input {
                lappend parasitics [lindex $line 3]
            }
            time {
                lappend times [format "%s %.1f s" [lindex $line 1] [lindex $line 2]]
            }
        }
    }
    close $handle
}

# One check over its scopes: {missing total figure}, each name shown once
proc gather {check scopes unit} {
    set missing {}
    set total 0
    set most 0
    set parts {}
    set names {}
    foreach scope $scopes {
        if {![dict exists $::entries $check $scope]} {
            lappend missing $scope
            continue
        }
        lassign [dict get $::entries $check $scope] count text scope_names
        incr total $count
        set most [expr {max($most, $count)}]
        lappend parts $text
        foreach name $scope_names {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set figure [join $parts ", "]
    if {$unit ne ""} {
        append figure " $unit"
    }
    set count [expr {max($most, [llength $names])}]
    if {$count > 0} {
        set shown [lrange $names 0 4]
        append figure " ([join $shown {; }]"
        if {$count > [llength $shown]} {
            append figure " and [expr {$count - [llength $shown]}] more"
        }
        append figure ")"
    }
    return [list $missing $total $figure]
}

set lines {}
set failures {}
set listed {}
foreach {check kind unit} $checks {
    lassign [gather $check [expr {$kind eq "modes" ? $modes : "layout"}] $unit] missing total figure
    if {[llength $missing]} {
        lappend lines "FAIL: $check: no result for [join $missing {, }], the session did not finish"
        lappend failures $check
    } elseif {$total == 0} {
        lappend lines "ok: $check: $figure"
    } elseif {$check in $pending} {
        lappend lines "pending: $check: $figure, listed in signoff/pending"
        lappend listed $check
    } else {
        lappend lines "FAIL: $check: $figure"
        lappend failures $check
    }
}
foreach {kind text} $note_kinds {
    lassign [gather $kind $modes ""] missing total figure
    if {$total > 0} {
        lappend lines "note: $text: $figure"
    }
}
lappend lines "note: session times [join $times {, }]"

set summary "check_layout $level: pass"
if {[llength $failures] == 1} {
    set summary "check_layout $level: 1 failure ($failures)"
} elseif {[llength $failures] > 1} {
    set summary "check_layout $level: [llength $failures] failures ([join $failures {, }])"
}
if {[llength $listed]} {
    append summary ", [llength $listed] listed in signoff/pending"
}

set text "$level layout check, sessions [join $sessions {, }], parasitics [join [lsort -unique $parasitics] {, }]"
append text "\n[join $lines "\n"]\n$summary"
set handle [open $report_file w]
puts $handle $text
close $handle
puts $text
exit [expr {[llength $failures] > 0}]
