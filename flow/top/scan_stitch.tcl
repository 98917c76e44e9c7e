# Scan stitch by location, after global placement

# Clock root of a register, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$inst getName]
        }
    }
    return [$net getName]
}

# Drivers left with no load once a port has moved, back to the tie cells
proc remove_dead_logic {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} return
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_dead_logic $input
        }
    }
    odb::dbNet_destroy $net
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
}
set chain_report [open $top_dir/reports/scan_chains.txt w]
set flop_count 0
dict for {root flops} $domains {
    incr flop_count [llength $flops]
    puts $chain_report "scan domain $root: [llength $flops] flops"
}

# All chains take the same count. The largest domain fills them in
# horizontal strips, and each smaller domain leads one chain, from the
# lowest strip up, with a lockup latch on its own clock before the hand-over.
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
if {$per_chain > $scan_chain_limit} {
    error "$flop_count scan flops need chains of $per_chain, over $scan_chain_limit"
}
set sizes [lmap root [dict keys $domains] {list $root [llength [dict get $domains $root]]}]
set roots [lmap size [lsort -integer -decreasing -index 1 $sizes] {lindex $size 0}]
set main [lindex $roots 0]
set leads {}
foreach root [lrange $roots 1 end] {
    if {[llength [dict get $domains $root]] >= $per_chain} {
        error "clock domain $root has too many flops to lead a chain"
    }
    lappend leads $root
}
if {[llength $leads] > $scan_chains} {
    error "[llength $leads] small clock domains for $scan_chains chains"
}

proc located {flops} {
    lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst [um $x] [um $y]
    }
}

# Both scan ports sit on the west edge, so a chain runs east along the
# lower half of its strip and comes back along the upper half.
proc walk {members} {
    set members [lsort -real -index 2 $members]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -real -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $members $half end]]
    return [lmap member [concat $outward $back] {lindex $member 0}]
}

set main_flops [lsort -real -index 2 [located [dict get $domains $main]]]
set lead_total 0
foreach root $leads {
    incr lead_total [llength [dict get $domains $root]]
}
set taken 0
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set lead_flops {}
    if {$chain < [llength $leads]} {
        set lead_flops [walk [located [dict get $domains [lindex $leads $chain]]]]
        incr lead_total -[llength $lead_flops]
    }
    set left [expr {[llength $main_flops] - $taken + $lead_total + [llength $lead_flops]}]
    set size [expr {int(round(double($left) / ($scan_chains - $chain))) - [llength $lead_flops]}]
    set strip [walk [lrange $main_flops $taken [expr {$taken + $size - 1}]]]
    incr taken $size

    set port_index [expr {$scan_first_chain + $chain}]
    set in_port [$block findBTerm "scan_in\[$port_index\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
        $in_port connect $previous
    }
    set length 0
    foreach inst [concat $lead_flops [list lockup] $strip] {
        if {$inst eq "lockup"} {
            if {$lead_flops eq {}} continue
            # The latch is open while the first domain's clock is low, so the
            # first flop of the strip takes that domain's last bit whatever
            # the skew between the two trees.
            set last [lindex $lead_flops end]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$port_index"]
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${port_index}_q"]
            [$latch findITerm Q] connect $previous
            continue
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        incr length
    }
    if {$length > $scan_chain_limit} {
        error "scan chain $port_index holds $length flops, over $scan_chain_limit"
    }

    # The output port leaves its tie net for the last flop's output.
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    remove_dead_logic $tie_net
    set lead [expr {$lead_flops eq {} ? "" : ", led by [llength $lead_flops] of [lindex $leads $chain]"}]
    puts $chain_report "scan chain $port_index: $length flops$lead"
}
close $chain_report
