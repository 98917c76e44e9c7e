# Clock sinks by kind, and their latency

# Register clock pins below a prefix (empty for the whole design), by kind:
# flops, memory clock pins and clock gate inputs
proc clock_sinks {{prefix ""}} {
    set sinks [dict create flops {} memories {} gates {}]
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {![string match $prefix* [get_full_name $pin]]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        # Spare flops have their clock tied low and no arrival.
        if {[string match spare_c* [get_name $cell]]} {
            continue
        }
        if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
            dict lappend sinks flops $pin
        }
    }
    foreach cell [get_cells -hierarchical * -filter "is_memory == 1 || is_macro == 1"] {
        if {[string match $prefix* [get_full_name $cell]]} {
            dict lappend sinks memories {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
        }
    }
    foreach cell [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
        if {[string match $prefix* [get_full_name $cell]]} {
            dict lappend sinks gates {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
        }
    }
    return $sinks
}

# Late arrival of the rising edge at each pin, less an offset
proc latencies {pins {offset 0.0}} {
    lmap pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) == Inf} {
            error "clock report: no clock arrival at [get_full_name $pin]"
        }
        expr {$arrival - $offset}
    }
}

proc latency_header {} {
    format "  %-34s %6s %8s %8s %8s %8s" sinks count least mean most spread
}

proc latency_row {label values} {
    if {![llength $values]} {
        return [format "  %-34s %6d" $label 0]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "  %-34s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $least $mean $most [expr {$most - $least}]
}
