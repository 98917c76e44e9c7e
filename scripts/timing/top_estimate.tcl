# Parasitics of the top's own nets, estimated from its placement

source flow/common.tcl
source flow/top/settings.tcl
set_thread_count $::env(FLAT_THREADS)
set top_odb $::env(FLAT_TOP_ODB)
set spef $::env(FLAT_DIR)/top_estimate.spef
if {![file readable $top_odb]} {
    error "top estimate: missing input $top_odb"
}

# Libraries set the units of the SPEF that is written.
foreach lib [concat $std_libs(SS) $macro_libs] {
    read_liberty $lib
}
read_db $top_odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# No SDC is read, so that the nets that one mode holds constant, and the
# clock nets, are estimated too.
estimate_parasitics -placement -spef_file $spef.new
file rename -force $spef.new $spef
