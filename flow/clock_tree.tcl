# Clock tree procedures shared by both levels

# Leaf buffers of a built tree: buffers reached from the root through buffers
# alone whose output drives register clock pins, each with its input pin.
# A clock gate is no register here. The tree builder balances the gate's
# own pin early, to make up for the tree behind it, so a buffer that feeds
# only gates can sit several levels nearer the root than the others.
proc tree_leaves {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]]} {
            set below [tree_leaves [[$inst findITerm Y] getNet]]
            if {[lindex $below 0]} {
                lappend leaves [list $inst $iterm]
            }
            lappend leaves {*}[lindex $below 1]
        } elseif {[$master isSequential] && ![drives_clock $inst]} {
            incr registers
        }
    }
    return [list $registers $leaves]
}

# Whether an instance drives a clock net, as a clock gate does
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A macro joins the register tree: its own buffer beside the first of its
# clock pins, fed from the input net of the nearest leaf buffer, so that it
# is clocked at the level of the registers around it.
proc hang_macro {macro pins leaves buffer_master name report} {
    set block [ord::get_db_block]
    lassign [[$macro findITerm [lindex $pins 0]] getAvgXY] found px py
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] lx ly
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    lassign $nearest leaf input
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    puts $report [format "%s: %s beside %s, %.1f um from it" [$macro getName] $name [$leaf getName] \
        [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

# Clock pins of a macro master on a net, taken off it
proc detach_macros {net master_name} {
    set detached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend detached [list $inst [[$iterm getMTerm] getName]]
        }
    }
    foreach pair $detached {
        [[lindex $pair 0] findITerm [lindex $pair 1]] disconnect
    }
    return $detached
}

# Mean late arrival at a set of pins, in ps
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Buffer tree of an enable net as repair left it: buffers and inverters,
# levels and the widest fanout
proc enable_tree {net {level 0}} {
    set buffers 0
    set depth $level
    set widest 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lassign [enable_tree [[$inst findITerm Y] getNet] [expr {$level + 1}]] below_buffers below_depth below_widest
            incr buffers [expr {$below_buffers + 1}]
            set depth [expr {max($depth, $below_depth)}]
            set widest [expr {max($widest, $below_widest)}]
        }
    }
    return [list $buffers $depth [expr {max($widest, $loads)}]]
}

# A chain of buffers between a clock net's driver and some of its loads,
# beside the driver, to delay the branches behind them
proc delay_loads {net loads master_name count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
        }
    }
    set current $net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set next [odb::dbNet_create $block ${prefix}_net_$index]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $current
        [$buffer findITerm Y] connect $next
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set current $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $current
    }
}

# Every load of a net but its driver
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Nets on the way from a clock root down to some pins, through buffers
proc nets_above {pins} {
    set nets {}
    foreach iterm $pins {
        set net [$iterm getNet]
        while {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    return $nets
}
