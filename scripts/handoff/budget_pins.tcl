# Arrival and required times at the slice pins of the routed top, in one
# mode at one corner (SS or FF), with the slice's Liberty model of that corner

source flow/common.tcl
source flow/top/settings.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "budget pins: $name is not set"
    }
    return $::env($name)
}
set_thread_count [setting HANDOFF_THREADS]
set odb [setting HANDOFF_TOP_ODB]
set spef [setting HANDOFF_TOP_SPEF]
set slice_lib [setting HANDOFF_SLICE_LIB]
set out [setting HANDOFF_OUT]
set mode [setting MODE]
set corner [setting CORNER]
if {$corner ni {SS FF}} {
    error "budget pins: corner $corner is neither SS nor FF"
}
foreach file [concat [list $odb $spef $slice_lib] $std_libs($corner) $macro_libs] {
    if {![file readable $file]} {
        error "budget pins: missing input $file"
    }
}

foreach lib [concat $std_libs($corner) $macro_libs [list $slice_lib]] {
    read_liberty $lib
}
read_db $odb
read_spef $spef
set clock_tree_built 1
read_sdc constraints/rpk_top.sdc
set_propagated_clock [all_clocks]

proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# The latest and earliest of the rise and fall values that are timed
proc worst {pick values} {
    set timed [lmap value $values { if {[timed $value]} { set value } else { continue } }]
    if {![llength $timed]} {
        return -
    }
    format %.3f [tcl::mathfunc::$pick {*}$timed]
}

set file [open $out.new w]
puts $file "# pin direction arrival_max arrival_min required_max required_min, ps at $corner, mode $mode"
foreach slice $slice_instances {
    set clock_pin [get_pins $slice/clk]
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![timed $late] || ![timed $early]} {
        error "budget pins: no clock arrives at $slice/clk"
    }
    puts $file "clock $slice [format %.3f $late] [format %.3f $early]"
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        if {$name eq "$slice/clk"} {
            continue
        }
        set arrival_max [worst max [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]]
        set arrival_min [worst min [list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]]
        set required_max [worst min [list [get_property $pin required_max_rise] [get_property $pin required_max_fall]]]
        set required_min [worst max [list [get_property $pin required_min_rise] [get_property $pin required_min_fall]]]
        puts $file "pin $name [get_property $pin direction] $arrival_max $arrival_min $required_max $required_min"
    }
}
close $file
file rename -force $out.new $out
puts "budget pins: mode $mode at $corner, [llength $slice_instances] slices, in $out"
