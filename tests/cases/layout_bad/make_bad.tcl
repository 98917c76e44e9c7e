# Bad copy of the routed slice and its constraints, with one fault of each kind

set out_dir $::env(BAD_OUT)
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Supply: the power pin of the cell that drives in_ready, off VDD
set driver NULL
foreach iterm [[$block findNet in_ready] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "NULL"} {
    error "no driver of in_ready"
}
set power_pin ""
foreach iterm [$driver getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        set power_pin "[$driver getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        break
    }
}
if {$power_pin eq ""} {
    error "[$driver getName] has no power pin"
}

# Routing: every wire of out_valid removed
set net [$block findNet out_valid]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "out_valid has no wire to remove"
}
odb::dbWire_destroy [$net getWire]

# Macro: bank 3 raised by one database unit, so its M4 pins leave their tracks
set macro [$block findInst {g_bank\[3\].u_bank.u_ram.u_macro}]
if {$macro eq "NULL"} {
    error "no bank 3"
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y + 1}]
$macro setPlacementStatus $status
set macro_box [$macro getBBox]
set dbu [$block getDbUnitsPerMicron]
set macro_area [lmap value [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]] \
    {expr {double($value) / $dbu}}]

write_db $out_dir/rpk_slice_bad.odb

# Constraints: a port that does not exist, and an output left without its delay
set missing_port bist_start
set free_output bist_done
if {[$block findBTerm $missing_port] ne "NULL" || [$block findBTerm $free_output] eq "NULL"} {
    error "the ports of the bad constraints do not fit the slice"
}
set source [open constraints/rpk_slice.sdc]
set sdc [read $source]
close $source
set copy [open $out_dir/rpk_slice_bad.sdc w]
puts -nonewline $copy $sdc
puts $copy ""
puts $copy "# Faults of the bad case"
puts $copy "set_input_delay {*}\$outside -max 450 \[get_ports $missing_port\]"
puts $copy "unset_output_delay -clock clk \[get_ports $free_output\]"
close $copy

# What the check must find
set expected [open $out_dir/expected.tcl w]
puts $expected [list unconstrained $free_output]
puts $expected [list unmatched $missing_port]
puts $expected [list macros [$macro getName]]
puts $expected [list macro_area $macro_area]
puts $expected [list supply $power_pin]
puts $expected [list routing out_valid]
close $expected
