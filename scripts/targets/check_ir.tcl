# Static IR drop of the slice and the top against their shares of the rail budget
#
#   tclsh scripts/targets/check_ir.tcl SLICE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER
#
# Each folder is the output of a sign-off run, whose ir/NET.log holds the
# solver's report for one rail. A missing or unreadable report fails.

package require json

set rails {VDD VSS}
set share(slice) 1.0
set share(top) 2.0
set rail_budget 3.0

set failures 0
proc judge {met target figure limit} {
    if {$met} {
        puts "ok: $target: $figure (limit: $limit)"
    } else {
        incr ::failures
        puts "FAIL: $target: $figure (limit: $limit)"
    }
}
proc number {text label unit} {
    if {[regexp "$label\\s*:\\s*(\\S+)\\s*$unit" $text -> value] && [string is double -strict $value]} {
        return $value
    }
    return {}
}

if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/targets/check_ir.tcl SLICE_SIGNOFF_FOLDER TOP_SIGNOFF_FOLDER"
    exit 2
}

foreach level {slice top} folder $argv {
    # Sign-off's own verdict, for comparison only
    set report [file join $folder report.json]
    if {[file readable $report]} {
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {[catch {json::json2dict $text} result]} {
            puts "note: $level: $report cannot be read"
        } elseif {![dict exists $result checks ir status]} {
            puts "note: $level: sign-off judged no IR drop in this run"
        } else {
            set figures [expr {[dict exists $result checks ir figures] ? [dict get $result checks ir figures] : {}}]
            puts "note: $level: sign-off's own ir check says [dict get $result checks ir status] $figures"
        }
    } else {
        puts "note: $level: no report.json in $folder, so that run is missing or unfinished"
    }

    # Worst drop of each rail
    foreach rail $rails {
        set target "$level IR drop on $rail"
        set limit "$share($level)%, the $level's share"
        set log [file join $folder ir $rail.log]
        if {![file readable $log]} {
            judge 0 $target "no report at $log" $limit
            continue
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set percent [number $text {Percentage drop} %]
        set volts [number $text {Worstcase IR drop} V]
        set supply [number $text {Supply voltage} V]
        if {$percent eq {} || $volts eq {}} {
            judge 0 $target "no worst drop in $log" $limit
            continue
        }
        set drop($level,$rail) $percent
        set figure [format "%.2f%% (%.2f mV" $percent [expr {1000 * $volts}]]
        if {$supply ne {} && $supply > 0} {
            append figure [format " of %.2f V" $supply]
        }
        append figure ")"
        judge [expr {$percent <= $share($level)}] $target $figure $limit
    }
}

# Both levels on one rail: the slice's drop adds to the top's
foreach rail $rails {
    if {[info exists drop(slice,$rail)] && [info exists drop(top,$rail)]} {
        set total [expr {$drop(slice,$rail) + $drop(top,$rail)}]
        judge [expr {$total <= $rail_budget}] "total IR drop on $rail" \
            [format "%.2f%%, slice %.2f%% and top %.2f%%" $total $drop(slice,$rail) $drop(top,$rail)] "$rail_budget%"
    } else {
        puts "note: total IR drop on $rail: not formed, a level's report is missing"
    }
}

if {$failures} {
    puts "check_ir: $failures failures"
    exit 1
}
puts "check_ir: pass"
exit 0
