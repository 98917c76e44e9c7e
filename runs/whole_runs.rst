Both whole runs after a rebuild
===============================

The build folder was empty at the start of this run record, so both levels
were rebuilt from commit 2298b3e (slice of 0688956, top of 5f8cbb4) with
``make slice-routed top-routed``, followed by ``make signoff-views``. The
final netlists and GDS came out byte for byte as the hand-off manifest in
``views/`` records them (slice GDS sha256 0e7c7ea8..., top GDS 2386b7e9...,
netlists e0e94bec... and 04ca92fd...).

Flat timing
-----------

``make flat-timing`` on the rebuilt layouts (``build/flat/flat_summary.txt``),
in ps::

    mode   corner setup WNS  hold WNS
    func   SS          31.4      18.1
    func   FF         191.9       6.3
    shift  SS         291.0      18.1
    shift  FF         555.3       6.3
    mbist  SS          31.4      18.1
    mbist  FF         191.9       6.3
    flat timing: PASS

Slice
-----

``signoff run signoff/rpk_slice.toml -j 14 --record`` on the rebuilt slice
took 23 minutes and ends::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS rpk_slice: 30 passed; not applicable: frozen, antenna, levels, record

Its 17 figures are the same as those that ``runs/signoff.csv`` already held
(the file did not change).

Top
---

``signoff run signoff/rpk_top.toml -j 14 --record`` started once the slice's
run had passed, with its report in ``build/signoff/rpk_slice``. It took 86
minutes (each mode's clock and constraint audit runs on one thread and took
about 80 minutes) and ends::

    FAIL  crossings    5 of 8 items passed, 211 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_ws_gate (clk).
    PASS  lvs          7 of 7 items passed, 850 s
    PASS  parasitics   3 of 3 items passed, 1162 s
    PASS  electrical   19 of 19 items passed, 1162 s
    PASS  slack        63 of 63 items passed, 1167 s
    PASS  power        5 of 5 items passed, 1306 s
            note: each rpk_slice counts with the 43.25 mW of its own run
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  ir           2 of 2 items passed, 4957 s
    PASS  clocks       21 of 21 items passed, 4957 s
    PASS  constrained  26 of 26 items passed, 4958 s
    PASS  sdc          31 of 31 items passed, 4966 s
    PASS  routing      6 of 6 items passed, 5139 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 20 s
    SIGNOFF FAIL rpk_top (not signed off): 30 passed; failed: crossings; not applicable: frozen, antenna, record

Its 18 figures are the top's rows in ``runs/signoff.csv``: setup slack +40.0
ps and hold slack +9.6 ps at sign-off's extraction, 246.2 mW at TT on the
workload with each slice counted at its own run's 43.25 mW, 112,484 um2 of die
against the 113,000 um2 goal. The ir check's analysis, with the slices' power
counted, read a worst drop of 8.33 mV (1.19%) on VDD and 9.48 mV (1.35%) on
VSS, against 2.0% (``ir/VDD.log`` and ``ir/VSS.log`` of the run): 0.65 points
of margin on the worse rail. On the grid before 5f8cbb4 the same count read
2.19% and 2.06%.

The crossings check had not run on the top since ``u_ws_gate`` was added
(7912b4c): the earlier ``--only`` runs left it out. The flop is cleared by
``rst_n`` at once and takes the core reset synchronizer's output, which holds
the flop's reset value for two edges after the release; it is no synchronizer
chain. Commit 6b31e1e lists it as a crossing of scheme ``other`` with that
reason, and ``signoff run --only crossings`` on the same layout then passes 9
of 9 (the entry is printed as listed with a reason and not verified). The top's
whole run has to be made again from the start with the entry in place;
no other check failed.

Time needed
-----------

From an empty build folder: the build takes minutes where the flow's results
are already known to the tools, the views about 40 minutes, the slice's whole
run 23 minutes and the top's 86 minutes at ``-j 14``.
