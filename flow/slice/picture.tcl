# Picture of the placed slice from the DEF, in an offscreen OpenROAD GUI

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $build_dir/slice/3_3_placed.def

# Cells and banks only; wires and the supply grid would hide them
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Units in the highlight colours: ingress green, scheduler yellow, crossbar
# cyan, egress magenta, MBIST red, bank collars dark green
set group 0
foreach unit {u_ingress u_sched u_xbar u_egress u_bist g_bank} {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
}

# The offscreen window has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.1 [file normalize $build_dir/slice/placed.png]
