Release 1.1 runs
================

A fresh clone of commit ad42a29, with an empty build folder of its own, on
2026-12-23. ``make -j 4 signoff-views`` rebuilt both levels, ran flat timing
and wrote the hand-off from 07:04 to 07:17 UTC; the final GDS are byte for
byte those of the record runs (slice sha256 3bb2b360..., top 3eefc52d...) and
the hand-off budgets (``margins.txt``) are the committed ones. Then ``make
signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran from 07:17 UTC to
08:59 UTC and exited 0.

The clone had no lock folder beside it, so sign-off's lock check was not
applicable in either release run: it found no lock folder beside the
checkout and compared nothing (its line in the excerpts below is given in
those words, in brackets). ``signoff lock`` in the same clone, once the lock
folder was there, ended in LOCK PASS (0 of 2 locked files missing or
changed), and the lock check passed 2 of 2 in both whole runs with ``--record`` on 3dbf813.

The slice
---------

``signoff run signoff/rpk_slice.toml -j 14 --release``, 20 minutes. Its
report::

    N/A   lock         [no lock folder beside the checkout, nothing compared]
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  crossings    6 of 6 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 181 s
    PASS  electrical   19 of 19 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  slack        54 of 54 items passed, 185 s
    PASS  corners      14 of 14 items passed, 185 s
    PASS  macros       7 of 7 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        15 of 15 items passed, 194 s
    PASS  routing      6 of 6 items passed, 262 s
    PASS  rtl          6 of 6 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  drc          3 of 3 items passed, 430 s
    PASS  gatesim      24 of 24 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  power        3 of 3 items passed, 774 s
    PASS  ir           2 of 2 items passed, 823 s
    PASS  exceptions   3 of 3 items passed, 1162 s
    PASS  clocks       15 of 15 items passed, 1163 s
    PASS  constrained  26 of 26 items passed, 1163 s
    PASS  sdc          29 of 29 items passed, 1166 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 22 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rpk_slice: 30 passed; not applicable: lock, frozen, antenna, levels

The top
-------

``signoff run signoff/rpk_top.toml -j 14 --release``, after the slice's pass
and with its report in place, 75 minutes. Its report::

    N/A   lock         [no lock folder beside the checkout, nothing compared]
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      18 of 18 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 84 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  crossings    9 of 9 items passed, 142 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 263 s
    PASS  grid         7 of 7 items passed, 403 s
    PASS  rtl          7 of 7 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 652 s
    PASS  power        5 of 5 items passed, 772 s
    PASS  lvs          7 of 7 items passed, 872 s
    PASS  macros       11 of 11 items passed, 890 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  electrical   19 of 19 items passed, 1009 s
    PASS  slack        63 of 63 items passed, 1014 s
    PASS  corners      14 of 14 items passed, 1019 s
    PASS  drc          3 of 3 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 4151 s
    PASS  exceptions   3 of 3 items passed, 4172 s
    PASS  clocks       21 of 21 items passed, 4177 s
    PASS  constrained  26 of 26 items passed, 4177 s
    PASS  sdc          31 of 31 items passed, 4182 s
    PASS  routing      6 of 6 items passed, 4467 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 21 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rpk_top: 31 passed; not applicable: lock, frozen, antenna

After the whole runs
--------------------

``check-targets`` met every target (IR in total: VDD 1.60%, VSS 1.71%); the
scan simulation of the routed netlists shifted all 40 chains with 0 failures;
the MBIST simulation of the whole routed netlist ran its three runs of 36
macros with 0 failures, again with SS and with FF delays, and its bad case
(SS delays on a 600 ps clock) failed as it must. Flat timing in the same
``make signoff`` (``build/flat/flat_summary.txt``), in ps::

    Flat timing of rpk_top with its four slices, in ps
    
    mode   corner setup WNS  setup TNS   fail across  hold WNS   hold TNS   fail across unconstrained gated timed
    func   SS          14.2        0.0      0      0      20.4        0.0      0      0             0 23332/23332
    func   FF         174.1        0.0      0      0       6.4        0.0      0      0             0 23332/23332
    shift  SS         550.8        0.0      0      0      20.4        0.0      0      0             0 23332/23332
    shift  FF         675.1        0.0      0      0       6.4        0.0      0      0             0 23332/23332
    mbist  SS          14.2        0.0      0      0      20.4        0.0      0      0             0 23332/23332
    mbist  FF         174.1        0.0      0      0       6.4        0.0      0      0             0 23332/23332
    
    flat timing: PASS
