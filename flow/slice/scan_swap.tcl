# Every flop to its scan twin, with scan_en on its SE pin

source flow/slice/setup.tcl
load_stage $slice_dir/2_4_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SDFH takes D with SE low, so the swap keeps the function. It has two pins
# more than the plain flop and can't simply take its place, so each flop is
# made anew under its own name. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> plain flavour]} continue
    if {![dict exists $scan_twins $plain]} {
        lappend kept "[$inst getName] $name"
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$flavour]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set out [open $report_dir/scan_swap.txt w]
puts $out "swapped $swapped flops to SDFH"
puts $out "left [llength $kept] flops"
foreach line $kept {
    puts $out "  $line"
}
close $out

write_db $slice_dir/2_5_scan_swap.odb
