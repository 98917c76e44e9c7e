# Abstract of the slice for the top: LEF, and Liberty of one corner

source flow/slice/setup.tcl

# One corner (SS, FF or TT) in each session: with two loaded, the fast model
# would get the slow clock-to-output. The LEF comes with the SS run.
set corner $::env(CORNER)
set stage $::env(STAGE)
set name [string tolower $corner]
set out_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $slice_dir}]
file mkdir $out_dir

read_libraries $corner
read_db $slice_dir/$stage.odb

# A routed stage comes with its extracted parasitics, and its clocks are
# propagated through the tree.
set spef $slice_dir/$stage.spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
    set ::clock_tree_built 1
}

# The constraints less the drivers at the inputs, whose delay would else be
# counted into every arc of the model.
set in [open constraints/rpk_slice.sdc]
set out [open $out_dir/abstract_$name.sdc w]
while {[gets $in line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set mode func
read_sdc $out_dir/abstract_$name.sdc
source $platform_dir/setRC.tcl

# Wires by placement once the logic is placed; from the floorplan, none
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        set placed 1
        break
    }
}
if {$placed && !$routed} {
    estimate_parasitics -placement
}

write_timing_model -library_name rpk_slice_$name -cell_name rpk_slice $out_dir/rpk_slice_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/rpk_slice.lef
}
