# Scan swap: every top flop becomes its SDFH twin, bar the synchronizers

source flow/top/setup.tcl
read_lefs
read_db $top_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin keeps D, CLK and QN and adds SE and SI, so each flop is made anew
# under its own name. SI stays open until the chains are stitched by
# location after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getType] ne "CORE"} continue
    set twin_name {}
    foreach {plain twin} $scan_twins {
        if {[regexp "^${plain}_ASAP7_75t_(R|L|SL)\$" [$master getName] -> flavour]} {
            set twin_name ${twin}_ASAP7_75t_$flavour
        }
    }
    if {$twin_name eq {}} {
        lappend kept "$name [$master getName]"
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# The synchronizer flops have asynchronous set and reset and no twin, so
# they stay out of the chains and no chain can end on a first stage.
set out [open $top_dir/reports/scan_swap.txt w]
puts $out "swapped $swapped flops to SDFH"
puts $out "left [llength $kept] sequential cells"
foreach line $kept {
    puts $out "  $line"
}
close $out

write_db $top_dir/2_scan_swap.odb
