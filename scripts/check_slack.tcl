#!/usr/bin/env tclsh
# Fails on negative slack of the flow's reports that signoff/pending does not list.
# Usage: check_slack.tcl LEVEL REPORT...   (each report names its mode and corner on its first line)

if {[llength $argv] < 2} {
    puts stderr "usage: check_slack.tcl LEVEL REPORT..."
    exit 2
}
set level [lindex $argv 0]
set reports [lrange $argv 1 end]

# pending rows of this level's slack check
set pending_items {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key eq "" || [string index $key 0] eq "#"} {
            continue
        }
        set parts [split $key ":"]
        if {[lindex $parts 0] eq $level && [lindex $parts 1] eq "slack"} {
            lappend pending_items [expr {[llength $parts] > 2 ? [lindex $parts 2] : "*"}]
        }
    }
    close $handle
}

set failures 0
foreach report $reports {
    if {![file readable $report]} {
        puts "check_slack $level: FAIL $report is missing"
        incr failures
        continue
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {mode (\w+)} $text -> mode]} {
        puts "check_slack $level: FAIL no mode named in $report"
        incr failures
        continue
    }
    if {![regexp {(SS|FF|TT) corner} $text -> corner]} {
        puts "check_slack $level: FAIL no corner named in $report"
        incr failures
        continue
    }
    foreach {check pattern} {setup {(?:setup )?WNS (-?[0-9.]+) ps} hold {hold WNS (-?[0-9.]+) ps}} {
        if {![regexp $pattern $text -> slack]} {
            puts "check_slack $level: FAIL no $check slack in $report"
            incr failures
            continue
        }
        set item "$check/$mode/$corner"
        if {$slack >= 0} {
            puts "check_slack $level: $item $slack ps"
            continue
        }
        set listed 0
        foreach pattern_item $pending_items {
            if {[string match $pattern_item $item]} {
                set listed 1
            }
        }
        if {$listed} {
            puts "check_slack $level: $item $slack ps, listed in signoff/pending"
        } else {
            puts "check_slack $level: FAIL $item $slack ps is not listed in signoff/pending"
            incr failures
        }
    }
}
exit [expr {$failures > 0}]
