# Clock latency and skew of the routed slice alone, at one corner

source flow/common.tcl
source scripts/timing/latency.tcl

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
    return $::env($name)
}
set_thread_count [setting FLAT_THREADS]
set flat_dir [setting FLAT_DIR]
set corner [setting CORNER]
set slice_odb [setting FLAT_SLICE_ODB]
set slice_spef [setting FLAT_SLICE_SPEF]
set slice_sdc [setting FLAT_SLICE_SDC]
set bank_lib $views_dir/fakeregfile_128x64.lib
foreach file [concat [list $slice_odb $slice_spef $slice_sdc $bank_lib] $std_libs($corner)] {
    if {![file readable $file]} {
        error "clock report: missing input $file"
    }
}

foreach lib $std_libs($corner) {
    read_liberty $lib
}
read_liberty $bank_lib
read_db $slice_odb
read_spef $slice_spef
set mode func
set clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]

# The root buffer's input slew, which the flat report gives the slice when
# the top has no tree yet
set roots [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set root_slew [tcl::mathfunc::max {*}[lmap pin $roots { get_property $pin slew_max_rise }]]

set sinks [clock_sinks]
set flops [latencies [dict get $sinks flops]]
set banks [latencies [dict get $sinks memories]]
set gates [latencies [dict get $sinks gates]]

set report_file $flat_dir/clock_slice_$corner.txt
set report [open $report_file.new w]
puts $report "rpk_slice clock, routed, mode func, corner $corner"
puts $report "database $slice_odb, parasitics $slice_spef, clock clk propagated from its port"
puts $report "late arrivals of the rising edge in ps, with the 5% late derate"
puts $report ""
puts $report [latency_header]
puts $report [latency_row "flops" $flops]
puts $report [latency_row "bank clock pins (rclk, wclk)" $banks]
puts $report [latency_row "clock gate inputs" $gates]
puts $report [latency_row "all sinks" [concat $flops $banks $gates]]
puts $report ""
puts $report [format "root slew %.1f ps at %s" $root_slew [join [lmap pin $roots { get_full_name $pin }] ", "]]
puts $report ""
close $report

report_clock_skew -setup -digits 1 >> $report_file.new
report_clock_skew -hold -digits 1 >> $report_file.new
report_clock_latency -digits 1 >> $report_file.new
file rename -force $report_file.new $report_file
