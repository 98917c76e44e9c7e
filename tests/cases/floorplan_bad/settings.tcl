# Top settings with signal routing raised past M7
source flow/top/settings.tcl
set top_routing_layer M8
