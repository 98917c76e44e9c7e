# Flat design of both levels at one corner, with the parasitics of each level

source flow/common.tcl
source flow/top/settings.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting FLAT_THREADS]
set flat_dir [setting FLAT_DIR]
set corner [setting CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set slice_netlist [setting FLAT_SLICE_NETLIST]
set slice_spef [setting FLAT_SLICE_SPEF]
set top_sdc [setting FLAT_SDC]
if {$corner ni {SS FF}} {
    error "flat timing: corner $corner is neither SS nor FF"
}

# The top's own SPEF comes with its route and clock tree. Before that, its
# nets are estimated from placement by top_estimate.tcl.
set top_routed [expr {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""}]
if {$top_routed} {
    set top_spef $::env(FLAT_TOP_SPEF)
    set top_parasitics "from $top_spef"
} else {
    set top_spef $flat_dir/top_estimate.spef
    set top_parasitics "estimated from placement, $top_spef"
}
set propagated $top_routed
if {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED) ne ""} {
    set propagated $::env(FLAT_PROPAGATED)
}

foreach file [concat [list $top_netlist $top_spef $slice_netlist $slice_spef $top_sdc] $std_libs($corner) $macro_libs] {
    if {![file readable $file]} {
        error "flat timing: missing input $file"
    }
}

# Libraries: cells first, since the first file sets the units. The memories
# have a typical view only, which serves both corners.
foreach lib [concat $std_libs($corner) $macro_libs] {
    read_liberty $lib
}

# Netlists, with the slice as a module instead of the abstract's cell
read_verilog $top_netlist
read_verilog $slice_netlist
link_design $design_name
foreach slice $slice_instances {
    set cells [get_cells -quiet $slice]
    if {[llength $cells] != 1 || ![get_property $cells is_hierarchical]} {
        error "flat timing: $slice is not an instance of the slice netlist"
    }
}

# Parasitics, the slice's file once for each copy
read_spef $top_spef
foreach slice $slice_instances {
    read_spef -path $slice $slice_spef
}

# Drivers whose loads have no parasitics. A tie cell's net is left out, since
# it carries no transition. A partly annotated net is a boundary net whose top
# or slice half is missing, which happens when a SPEF and a netlist disagree.
proc parasitic_gaps {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    set partial {}
    set list missing
    foreach line [split $text "\n"] {
        if {[string match "*partially unannotated*" $line]} {
            set list partial
            continue
        }
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        if {$list eq "partial"} {
            lappend partial $name
            continue
        }
        set driver [get_pins -quiet $name]
        if {[llength $driver]} {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                continue
            }
        } else {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    return [list $missing $partial]
}
