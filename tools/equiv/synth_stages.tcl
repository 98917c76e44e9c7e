# The flow's synthesis script, run as it stands, with the inner stages kept for the checker

# Arguments as tools/synth.tcl. EQUIV_STAGES names the folder of the stages and
# EQUIV_THREADS the thread count, which does not change the netlist.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain $::env(EQUIV_THREADS)
}

source tools/synth.tcl
