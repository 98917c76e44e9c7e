# Run-time Liberty views of the kit's memories without their own power

set out_dir [lindex $argv 0]
set kit_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeregfile_128x64 fakeram_256x128}

# Drop every group "name (...) { ... }", nested braces included
proc drop_groups {text name} {
    set open_brace [format %c 123]
    set close_brace [format %c 125]
    set result ""
    while {[regexp -indices "\\m${name}\\s*\\(\[^)\]*\\)\\s*\\$open_brace" $text match]} {
        lassign $match start first
        set depth 0
        for {set i $first} {$i < [string length $text]} {incr i} {
            set char [string index $text $i]
            if {$char eq $open_brace} {
                incr depth
            } elseif {$char eq $close_brace} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        append result [string range $text 0 [expr {$start - 1}]]
        set text [string range $text [expr {$i + 1}] end]
    }
    return $result$text
}

file mkdir $out_dir
foreach macro $macros {
    set in [open $kit_dir/$macro.lib]
    set text [read $in]
    close $in

    # The kit's placeholder of 1.345 pJ a clock edge and 129 uW of leakage go:
    # sign-off adds the specification's estimate for each instance instead.
    set text [drop_groups $text internal_power]
    regsub -all {\mcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0.0 ;} text
    if {[string first internal_power $text] >= 0} {
        error "$macro: internal_power left in the view"
    }

    set out [open $out_dir/$macro.lib.tmp w]
    puts -nonewline $out $text
    close $out
    file rename -force $out_dir/$macro.lib.tmp $out_dir/$macro.lib
}
