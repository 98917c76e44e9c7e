# Abstract of a routed level: LEF, and Liberty of one corner

set level $::env(LEVEL)
source flow/$level/setup.tcl

# One corner (SS, FF or TT) in each session: with two loaded, the fast model
# would get the slow clock-to-output. The LEF comes with the SS run. The
# corner is set after the set-up, whose own loop over the corners leaves
# the same name behind.
set corner $::env(CORNER)
set stage $::env(STAGE)
set name [string tolower $corner]
set level_dir [expr {$level eq "slice" ? $slice_dir : $top_dir}]
set design [expr {$level eq "slice" ? "rpk_slice" : "rpk_top"}]
set out_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $level_dir}]
file mkdir $out_dir

if {$level eq "slice"} {
    read_libraries $corner
} else {
    foreach lib [concat $std_libs($corner) $macro_libs [list $build_dir/slice/rpk_slice_$name.lib]] {
        read_liberty $lib
    }
}
read_db $level_dir/$stage.odb

# A routed stage comes with its extracted parasitics, and its clocks are
# propagated through the tree.
set spef $level_dir/$stage.spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
    set ::clock_tree_built 1
}

# The constraints less the drivers at the inputs, whose delay would else be
# counted into every arc of the model.
set in [open constraints/$design.sdc]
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

write_timing_model -library_name ${design}_$name -cell_name $design $out_dir/${design}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
