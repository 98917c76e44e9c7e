# Supply grid: M1 and M2 rails, M5 straps that are also the slice's supply pins

source flow/slice/setup.tcl
load_stage $slice_dir/2_2_macros.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The straps run across the banks, which block M1 to M4 only. The top feeds
# them from its M8 and M9 mesh through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 2.0
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $slice_dir/2_3_pdn.odb
