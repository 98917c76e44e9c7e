# Picture of the routed slice from the DEF, in an offscreen OpenROAD GUI

source flow/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $build_dir/slice/final.def

# Signal and clock wires over the cells; fill and the supply grid hidden
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# The clock tree in the first highlight colour
select -type Net -name "clknet*" -highlight 0
select -type Net -name "bank_clock*" -highlight 0

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -resolution 0.1 [file normalize $build_dir/slice/routed.png]
