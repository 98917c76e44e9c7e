# Metal-only ECO of the routed top: the layout revision moved to another value
# by rewiring the revision cells. No cell is added, removed, moved or resized,
# and the fill stays.

source flow/top/corners.tcl
source flow/fill.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/top_eco"}]
set report_dir $eco_dir/reports
file mkdir $report_dir
load_corners $top_dir/8_final.odb

set block [ord::get_db_block]
set report_file $report_dir/eco_revision.txt
set report [open $report_file w]

# Revision as Verilog writes it, 8'h02 by default
set revision_text [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : "8'h02"}]
if {![regexp {^8'h([0-9a-fA-F]{1,2})$} $revision_text -> digits]} {
    error "ECO_REVISION $revision_text is not an 8-bit hexadecimal constant such as 8'h02"
}
set revision [expr {"0x$digits" + 0}]

# The bit's net is the one with loads; the other cell's pin has a net of
# its own with no load, or none.
proc pin_net {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return [list [$inst findITerm $pin] [[$inst findITerm $pin] getNet]]
}

proc loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

global_route -start_incremental

set base_revision 0
set rerouted {}
for {set bit 0} {$bit < 8} {incr bit} {
    lassign [pin_net "u_revision.g_bit\[$bit\].u_high" H] high_pin high_net
    lassign [pin_net "u_revision.g_bit\[$bit\].u_low" L] low_pin low_net
    set high_loads [loads $high_net]
    set low_loads [loads $low_net]
    if {($high_loads > 0) == ($low_loads > 0)} {
        error "bit $bit: loads on both or neither of its cells ($high_loads high, $low_loads low)"
    }
    set current [expr {$high_loads > 0}]
    set base_revision [expr {$base_revision | ($current << $bit)}]
    set wanted [expr {($revision >> $bit) & 1}]
    if {$wanted == $current} {
        puts $report "bit $bit: $current, unchanged"
        continue
    }

    # The two pins swap nets, so that the spare pin keeps its loadless net.
    if {$current} {
        lassign [list $high_pin $high_net $low_pin $low_net] from_pin bit_net to_pin spare_net
    } else {
        lassign [list $low_pin $low_net $high_pin $high_net] from_pin bit_net to_pin spare_net
    }
    # The layout keeps both cells and the bit's net from repair; the ECO
    # lifts that for the swap and sets it again after.
    set pair [list [$high_pin getInst] [$low_pin getInst]]
    foreach inst $pair {
        $inst setDoNotTouch 0
    }
    $bit_net setDoNotTouch 0
    $from_pin disconnect
    if {$spare_net ne "NULL"} {
        $to_pin disconnect
        $from_pin connect $spare_net
    }
    $to_pin connect $bit_net
    foreach inst $pair {
        $inst setDoNotTouch 1
    }
    $bit_net setDoNotTouch 1
    odb::dbWire_destroy [$bit_net getWire]
    lappend rerouted [$bit_net getName]
    set from [string map {\\ {}} [[$from_pin getInst] getName]]/[[$from_pin getMTerm] getName]
    set to [string map {\\ {}} [[$to_pin getInst] getName]]/[[$to_pin getMTerm] getName]
    puts $report "bit $bit: $current to $wanted, net [$bit_net getName] from $from to $to"
}
puts $report [format "revision 0x%02X to 0x%02X, %d nets rerouted" $base_revision $revision [llength $rerouted]]

# Base cell moved by one site, for the frozen check's fault only
if {[info exists ::env(ECO_MOVE)] && $::env(ECO_MOVE) ne ""} {
    set moved [$block findInst $::env(ECO_MOVE)]
    if {$moved eq "NULL"} {
        error "ECO_MOVE: no instance $::env(ECO_MOVE)"
    }
    lassign [$moved getLocation] x y
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    $moved setLocation [expr {$x + $site_width}] $y
    foreach iterm [$moved getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts $report "moved [$moved getName] by one site, for the frozen check's fault"
}
close $report

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# The same checks and files as the flow's finishing stage
global_connect
if {[info exists moved]} {
    catch {check_placement -verbose}
} else {
    check_placement -verbose
}
set markers [router_markers $report_dir/final_drc.rpt]
set report [open $report_dir/finish.txt w]
puts $report [fill_summary]
puts $report "router markers $markers"
close $report

write_db $eco_dir/8_final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fillers $eco_dir/final.v

# Parasitics after the database and the DEF are written: extraction drops
# the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/8_final.spef
