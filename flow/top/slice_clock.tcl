# Slice clock arrival: settings and procedures of the clock tree stage and
# of the routed trim
#
# A slice's port budgets count from its reference register's clock, and the
# top's die pin budgets from the top's reference register (the core register
# nearest the mean arrival), so the ports keep the slices' budgets only if
# the slices are clocked at a known time against the top's registers. The
# target, slice_clock_offset, is the late arrival at SS of each slice's
# reference register after the top's, in ps. The pb inputs gain what the
# slices are clocked later, and the pb outputs and the pb inputs' hold lose
# it; the target lies where the three keep about equal margins, as the
# Maconel-RPK specification, Budgets, derives it.
set slice_clock_offset 12.5

# Each slice pin's own driver and the stages ahead of it are sized from this
# list.
set slice_clock_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R
    BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set slice_clock_stage BUFx4f_ASAP7_75t_SL

# Late arrival at SS of the slice's reference register after its clk pin,
# from the routed slice
proc slice_inner_late {} {
    set file $::build_dir/slice/reference_clock_ss.txt
    set inner ""
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] eq "reference"} {
            set inner [lindex $line 2]
        }
    }
    close $in
    if {![string is double -strict $inner]} {
        error "no reference register arrival in $file"
    }
    return $inner
}

# The top's reference register as the constraints pick it, on the timing
# as it stands
proc top_reference {} {
    set options [at_mean_arrival clk]
    set at [lsearch $options -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival gives no reference register"
    }
    return [get_full_name [lindex $options $at+1]]
}

# Late arrival at SS of each slice's reference register after the top's
proc slice_offsets {reference inner} {
    set reference_late [get_property [get_pins $reference] arrival_max_rise]
    set offsets {}
    foreach slice $::slice_instances {
        dict set offsets $slice [expr {[get_property [get_pins $slice/clk] arrival_max_rise] + $inner - $reference_late}]
    }
    return $offsets
}

# The cells that clock a slice: its driver and the stages ahead of it
proc slice_clock_driver {slice} {
    set inst [[ord::get_db_block] findInst slice_clock_$slice]
    if {$inst eq "NULL"} {
        error "no clock driver slice_clock_$slice"
    }
    return $inst
}
proc slice_clock_stages {slice} {
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match slice_clock_${slice}_stage_* [$inst getName]]} {
            lappend stages $inst
        }
    }
    return $stages
}

# The master of the list that brings one slice closest to a target, given to
# some instances together; the gap that it leaves. A master that closes the
# gap by less than 0.5 ps more than the present one does not replace it.
# update is the command that brings the timing up to date after a swap.
proc size_for_offset {slice insts target reference inner update} {
    set best [[lindex $insts 0] getMaster]
    eval $update
    set best_gap [expr {abs([dict get [slice_offsets $reference $inner] $slice] - $target) - 0.5}]
    foreach name $::slice_clock_masters {
        foreach inst $insts {
            $inst swapMaster [[ord::get_db] findMaster $name]
        }
        eval $update
        set gap [expr {abs([dict get [slice_offsets $reference $inner] $slice] - $target)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best [[lindex $insts 0] getMaster]
        }
    }
    foreach inst $insts {
        $inst swapMaster $best
    }
    eval $update
    return [expr {abs([dict get [slice_offsets $reference $inner] $slice] - $target)}]
}

proc report_slice_clock {file title reference inner} {
    set report [open $file a]
    puts $report $title
    dict for {slice offset} [slice_offsets $reference $inner] {
        set stages [slice_clock_stages $slice]
        set driver -
        set net [[[[ord::get_db_block] findInst $slice] findITerm clk] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
            }
        }
        puts $report [format "  %-9s %6.1f ps: %d stages%s, driver %s" $slice $offset [llength $stages] \
            [expr {[llength $stages] ? " of [[[lindex $stages 0] getMaster] getName]" : ""}] $driver]
    }
    close $report
}
