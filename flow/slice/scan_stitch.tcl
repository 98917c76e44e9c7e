# Scan chains stitched by location

source flow/slice/setup.tcl
load_stage $slice_dir/3_1_global.odb

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
    error "$count flops need chains of $length, over $scan_chain_limit"
}

# A port's net, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# An output's net, made if nothing reads it yet
proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Eight bands of equal count from south to north; chain i runs west along the
# lower half of band i and back east along its upper half, so that it starts
# and ends near scan_in[i] and scan_out[i] on the east edge (the pin plan puts
# the scan pins there, at the inner corner). SDFH has only QN, so every link
# inverts.
set out [open $report_dir/scan_chains.txt w]
set flops [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [concat $lower $upper]

    set net [port_net $block "scan_in\[$chain\]"]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
    }

    # scan_out is tied low in the RTL: the tie goes, the last QN takes its place.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set readers 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {!$readers} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
    puts $out "chain $chain: [llength $order] flops, from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
}
close $out

write_db $slice_dir/3_2_stitched.odb
