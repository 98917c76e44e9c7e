# Delays of the whole routed netlist at one corner, for the MBIST simulation

source scripts/timing/flat_design.tcl
set sdf_file [setting MBIST_SDF]

# Loaded nets without parasitics would get no wire delay.
lassign [parasitic_gaps] missing partial
if {[llength $missing] || [llength $partial]} {
    error "mbist sdf: [llength $missing] nets without parasitics and [llength $partial] with part of them,\
        first [lindex [concat $missing $partial] 0]"
}

# Clocks and case analysis of the mbist mode, with the propagated trees
set mode mbist
set clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# Arcs that the case analysis leaves out still get their delays, so that no
# cell of the simulation is left at 0.
write_sdf -divider . -compute_unused_arcs $sdf_file
puts "mbist sdf: $corner delays of $top_netlist with $slice_netlist in $sdf_file"
