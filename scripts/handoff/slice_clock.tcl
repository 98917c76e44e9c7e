# Clock arrival at the routed slice's reference register at one corner (SS
# or FF), and the port groups of the slice's constraints

source flow/common.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "slice clock: $name is not set"
    }
    return $::env($name)
}
set_thread_count [setting HANDOFF_THREADS]
set odb [setting HANDOFF_SLICE_ODB]
set spef [setting HANDOFF_SLICE_SPEF]
set out [setting HANDOFF_OUT]
set corner [setting CORNER]
if {$corner ni {SS FF}} {
    error "slice clock: corner $corner is neither SS nor FF"
}
set bank_lib $views_dir/fakeregfile_128x64.lib
foreach file [concat [list $odb $spef $bank_lib] $std_libs($corner)] {
    if {![file readable $file]} {
        error "slice clock: missing input $file"
    }
}

foreach lib $std_libs($corner) {
    read_liberty $lib
}
read_liberty $bank_lib
read_db $odb
read_spef $spef
set mode func
set clock_tree_built 1
read_sdc constraints/rpk_slice.sdc
set_propagated_clock [all_clocks]

# The register that the port budgets count from, late and early
set options [at_mean_arrival clk]
set at [lsearch $options -reference_pin]
if {$at < 0} {
    error "slice clock: at_mean_arrival gives no reference register"
}
set reference [lindex $options $at+1]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
set file [open $out.new w]
puts $file "corner $corner"
puts $file "reference [get_full_name $reference] [format %.3f $late] [format %.3f $early]"

# The constraints name their port groups in variables such as pb_inputs.
set groups 0
foreach name [lsort [info globals *puts]] {
    set ports [set ::$name]
    if {![regexp {_(inputs|outputs)$} $name] || [string is double -strict $ports]
        || [catch {lmap port $ports { get_full_name $port }} names]
        || [llength [get_ports -quiet $names]] != [llength $names]} {
        continue
    }
    foreach port [lsort $names] {
        puts $file "group $name $port"
    }
    incr groups
}
close $file
if {$groups == 0} {
    error "slice clock: no port groups in constraints/rpk_slice.sdc"
}
file rename -force $out.new $out
puts "slice clock: $corner, [get_full_name $reference] at [format %.1f $late] and [format %.1f $early] ps, $groups port groups, in $out"
