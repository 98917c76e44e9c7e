# Job file for the equivalence check from a template, with the libraries of synthesis

# Arguments: TEMPLATE JOB NETLIST THREADS [LIBERTY...], where the last add the
# views of hardened levels; or -libs to print the Liberty options alone
source flow/common.tcl

# The checker refuses paths through a symbolic link.
set libraries {}
foreach library [concat $std_libs(SS) $macro_libs [lrange $argv 4 end]] {
    lappend libraries [exec readlink -f $library]
}

if {[lindex $argv 0] eq "-libs"} {
    foreach library $libraries {
        puts "--lib $library"
    }
    exit 0
}

lassign $argv template job netlist threads
set in [open $template]
set text [read $in]
close $in

set quoted {}
foreach library $libraries {
    lappend quoted '$library'
}
set text [string map [list @LIBERTY@ "\[[join $quoted {, }]\]" @NETLIST@ $netlist @THREADS@ $threads] $text]

set out [open $job w]
puts -nonewline $out $text
close $out
