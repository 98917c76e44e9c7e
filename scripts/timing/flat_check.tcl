#!/usr/bin/env tclsh
# Summary of the flat timing runs, against the pending list

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: FAIL $name is not set"
        exit 2
    }
    return $::env($name)
}
set flat_dir [setting FLAT_DIR]
set pending_file [setting FLAT_PENDING]
set modes [setting FLAT_MODES]
set corners [setting FLAT_CORNERS]

# Pending rows of flat timing: flat-timing/CHECK/MODE/CORNER, with * allowed.
# The key has no colon, because sign-off takes NAME:CHECK for one of its own
# checks and stops on a check that it does not know.
set key_prefix flat-timing/
set pending {}
set failures {}
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        if {$key eq "" || [string index $key 0] eq "#" || ![string match $key_prefix* $key]} {
            continue
        }
        if {[llength $words] < 4} {
            lappend failures "the pending row $key needs its reason, in three words or more"
            continue
        }
        dict set pending [string range $key [string length $key_prefix] end] 1
    }
    close $handle
} else {
    puts "flat timing: note: there is no $pending_file, so no miss is listed"
}

set notes {}
set used {}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set file $flat_dir/flat_${mode}_$corner.txt
        if {![file readable $file]} {
            lappend failures "$mode $corner: the report $file is missing"
            lappend rows [list $mode $corner missing]
            continue
        }
        set handle [open $file]
        set text [read $handle]
        close $handle

        set row [list $mode $corner]
        foreach check {setup hold} {
            set pattern "$check WNS (-?\[0-9.\]+) ps, TNS (-?\[0-9.\]+) ps, failing endpoints (\[0-9\]+), crossing the slice boundary (\[0-9\]+)"
            if {![regexp $pattern $text -> wns tns count crossing]} {
                lappend failures "$mode $corner: no $check figures in $file"
                lappend row - - - -
                continue
            }
            lappend row $wns $tns $count $crossing
            if {$wns >= 0} {
                continue
            }
            set item $check/$mode/$corner
            set listed 0
            foreach pattern [dict keys $pending] {
                if {[string match $pattern $item]} {
                    set listed 1
                    dict set used $pattern 1
                }
            }
            if {$listed} {
                lappend notes "$item: $wns ps, listed in $pending_file"
            } else {
                lappend failures "$item: $wns ps is not listed in $pending_file"
            }
        }

        if {![regexp {unconstrained endpoints ([0-9]+)} $text -> unconstrained]} {
            lappend failures "$mode $corner: no count of unconstrained endpoints in $file"
            set unconstrained -
        } elseif {$unconstrained > 0} {
            lappend failures "$mode $corner: $unconstrained unconstrained endpoints"
        }
        lappend row $unconstrained

        if {![regexp {loaded nets without parasitics ([0-9]+), with part of their parasitics ([0-9]+)} $text -> missing partial]} {
            lappend failures "$mode $corner: no parasitic count in $file"
        } elseif {$missing + $partial > 0} {
            lappend failures "$mode $corner: $missing loaded nets have no parasitics and $partial only part of them"
        }

        if {![regexp {clock gates ([0-9]+), gated registers ([0-9]+), timed for setup ([0-9]+), for hold ([0-9]+)} \
                  $text -> gates gated setup hold]} {
            lappend failures "$mode $corner: no count of gated registers in $file"
            lappend row -
        } else {
            if {$gates > 0 && ($gated == 0 || $setup < $gated || $hold < $gated)} {
                lappend failures "$mode $corner: of $gated registers behind $gates clock gates, $setup are timed for setup and $hold for hold"
            }
            lappend row "[expr {min($setup, $hold)}]/$gated"
        }
        lappend rows $row
    }
}
foreach pattern [dict keys $pending] {
    if {![dict exists $used $pattern]} {
        lappend notes "the pending row $key_prefix$pattern covers no miss in these runs"
    }
}

# Summary table
set summary [open $flat_dir/flat_summary.txt w]
set format "%-6s %-6s %9s %10s %6s %6s %9s %10s %6s %6s %13s %11s"
set lines [list "Flat timing of rpk_top with its four slices, in ps" "" \
    [format $format mode corner "setup WNS" "setup TNS" fail across "hold WNS" "hold TNS" fail across unconstrained "gated timed"]]
foreach row $rows {
    if {[lindex $row 2] eq "missing"} {
        lappend lines [format "%-6s %-6s %s" {*}$row]
    } else {
        lappend lines [format $format {*}$row]
    }
}
lappend lines ""
foreach note $notes {
    lappend lines "note: $note"
}
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set listed [llength [lsearch -all $notes "*, listed in *"]]
if {[llength $failures]} {
    lappend lines "flat timing: FAIL, [llength $failures] [expr {[llength $failures] == 1 ? "failure" : "failures"}]"
} elseif {$listed} {
    lappend lines "flat timing: OPEN, [expr {$listed == 1 ? "one miss" : "$listed misses"}] listed as pending"
} else {
    lappend lines "flat timing: PASS"
}
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
