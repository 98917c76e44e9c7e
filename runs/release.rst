Release 1.0 runs
================

The build folder was empty at the start of the session. On commit 2ee912b,
with a clean tree, ``make slice-routed top-routed``, the slice's TT Liberty
view (``flow/abstract.tcl`` by hand, as ``signoff-views`` did not yet make it;
fixed in the next commit, see below) and ``make signoff-views`` rebuilt both
levels and the hand-off. Then ``make signoff SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` ran from 19:42 to 21:34 UTC on 2026-12-22 and
exited 0. The tools found every stage's inputs unchanged and reused their
results: the final netlists and GDS are byte for byte those of the committed
hand-off manifest (slice GDS sha256 0e7c7ea8..., top GDS 2386b7e9...,
netlists e0e94bec... and 04ca92fd...), and the rebuilt hand-off manifest
equals ``views/manifest.txt`` in every checksum.

With the make rule fixed (3542f06), ``make -j 4 signoff-views`` in a fresh
clone with an empty build folder made the slice's Liberty views at SS, FF and
TT itself, rebuilt both levels, passed flat timing and wrote the hand-off in
17 minutes; its manifest equals ``views/manifest.txt`` in every checksum.

Flat timing
-----------

``make flat-timing`` in the same session (``build/flat/flat_summary.txt``), in
ps::

    mode   corner setup WNS  hold WNS
    func   SS          31.4      18.1
    func   FF         191.9       6.3
    shift  SS         291.0      18.1
    shift  FF         555.3       6.3
    mbist  SS          31.4      18.1
    mbist  FF         191.9       6.3
    flat timing: PASS

No endpoint unconstrained, and 23,332 of 23,332 gated registers timed.

Slice, ``signoff run signoff/rpk_slice.toml -j 14 --release``
-------------------------------------------------------------

22 minutes. Excerpt of the output (notes left out)::

    signoff run signoff/rpk_slice.toml -j 14 --release
    signoff 1.6d: rpk_slice (block, asap7); logs in /var/cache/rpk-build/signoff/rpk_slice
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  macros       7 of 7 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 160 s
    PASS  corners      14 of 14 items passed, 162 s
    PASS  slack        54 of 54 items passed, 162 s
    PASS  rtl          6 of 6 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  bench        15 of 15 items passed, 180 s
    PASS  routing      6 of 6 items passed, 314 s
    PASS  drc          3 of 3 items passed, 358 s
    PASS  gatesim      24 of 24 items passed, 396 s
    PASS  mutants      2 of 2 items passed, 413 s
    PASS  power        3 of 3 items passed, 684 s
    PASS  ir           2 of 2 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 1096 s
    PASS  clocks       15 of 15 items passed, 1097 s
    PASS  constrained  26 of 26 items passed, 1097 s
    PASS  sdc          29 of 29 items passed, 1100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 21 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_workload_start_ns=457 bench_workload_end_ns=1791.4 bench_cycles_per_warp=4 bench_slice_cycles_per_warp=16 bench_mbist_cycles=2582 synth_cells=44433 die_area_um2=16607 core_area_um2=16005 cell_area_um2=8965.5 wire_length_um=5.0241e+05 power_mw=43.247 period_ns=0.83334 setup_slack_ns=0.037803 hold_slack_ns=0.005927 timed_endpoints=88579 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS rpk_slice: 31 passed; not applicable: frozen, antenna, levels

Top, ``signoff run signoff/rpk_top.toml -j 14 --release``
---------------------------------------------------------

Started once the slice's run had passed, with its report in
``build/signoff/rpk_slice``; 70 minutes. Excerpt of the output (notes left
out)::

    signoff run signoff/rpk_top.toml -j 14 --release
    signoff 1.6d: rpk_top (block, asap7); logs in /var/cache/rpk-build/signoff/rpk_top
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      18 of 18 items passed, 0 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 82 s
    PASS  design       14 of 14 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  crossings    9 of 9 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  gatesim      24 of 24 items passed, 234 s
    PASS  rtl          7 of 7 items passed, 484 s
    PASS  grid         7 of 7 items passed, 583 s
    PASS  placement    4 of 4 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  lvs          7 of 7 items passed, 774 s
    PASS  macros       11 of 11 items passed, 815 s
    PASS  power        5 of 5 items passed, 824 s
    PASS  parasitics   3 of 3 items passed, 967 s
    PASS  electrical   19 of 19 items passed, 967 s
    PASS  corners      14 of 14 items passed, 969 s
    PASS  slack        63 of 63 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1056 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  exceptions   3 of 3 items passed, 4082 s
    PASS  clocks       21 of 21 items passed, 4082 s
    PASS  constrained  26 of 26 items passed, 4083 s
    PASS  sdc          31 of 31 items passed, 4088 s
    PASS  routing      6 of 6 items passed, 4166 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 24 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_workload_start_ns=457 bench_workload_end_ns=1791.4 bench_cycles_per_warp=4 bench_slice_cycles_per_warp=16 bench_mbist_cycles=2582 synth_cells=57779 die_area_um2=1.1248e+05 core_area_um2=1.1226e+05 cell_area_um2=12000 wire_length_um=1.5157e+06 power_mw=246.17 period_ns=0.83334 setup_slack_ns=0.040016 hold_slack_ns=0.009567 timed_endpoints=1.0933e+05 exceptions=4 excepted_endpoints=30 max_delays_ns=0.8
    SIGNOFF PASS rpk_top: 32 passed; not applicable: frozen, antenna

The top's ir check, with each slice counted at the 43.25 mW of its run, read
9.48 mV (1.35%) on VSS, the worse rail, against 2.0%; the slice's 2.46 mV
(0.35%) against 1.0%. The record check compares these figures with
``runs/signoff.csv``, which the whole runs with ``--record`` on the same
layouts wrote (*Both whole runs after a rebuild*); all 19 and 20 figures lie
within its bounds. The top's crossings check passes 9 of 9, with the crossing
into ``u_ws_gate`` listed on its reason.

Checks after the whole runs
---------------------------

In the same ``make signoff``, in ``build/``:

* ``check-targets``: every target met; IR drop in total VDD 1.50% and VSS
  1.70% against 3.0% (slice 0.31% and 0.35%, top 1.19% and 1.35%).
* ``scan-top``: 40 chains, 0 failures, in a shift simulation of the routed
  netlists.
* ``mbist-routed``: 3 runs of 36 macros (faults in the slices, faults in the
  key queues, and clean), 0 failures; MBIST takes 2,582 cycles; traffic after
  the test, 3,760 of 3,760 records correct, 32 completions.
* ``mbist-routed-sdf``: the same with delays from the routed parasitics at SS
  and at FF, 0 failures in each.
* ``mbist-timed-bad``: the SS delays on a 600 ps clock give 215 timing check
  failures, and the check fails as it must.

From an empty build folder, on the fixed make rule
-------------------------------------------------

In a fresh clone of commit 3542f06 (the design files of 2ee912b and the fixed
``signoff-views`` rule) with an empty build folder of its own, ``make -j 4
signoff-views`` (21:36 to 21:53 UTC) and then ``make signoff SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--release`` (21:54 to 23:50 UTC) exited 0. The final GDS came
out byte for byte the same (0e7c7ea8..., 2386b7e9...). Flat timing PASS; the
slice's whole run ``SIGNOFF PASS rpk_slice: 31 passed; not applicable:
frozen, antenna, levels`` in 26 minutes; the top's ``SIGNOFF PASS rpk_top: 32
passed; not applicable: frozen, antenna`` in 81 minutes, record 20 of 20, with
the same figures as above (setup +40.0 ps, hold +9.6 ps, 246.17 mW, 112,484
um2); ``check-targets``: every target met; ``scan-top``: 40 chains, 0
failures; ``mbist-routed`` and ``mbist-routed-sdf`` at SS and FF: 3 runs of 36
macros, 0 failures each; ``mbist-timed-bad``: 215 timing check failures, and
the check fails as it must.
