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
run had passed, with its report in ``build/signoff/rpk_slice``. The run was
stopped after 77 minutes, with the three clock and constraint audits (one
thread each, about two hours each at the last try) still going, because the
session's time ran out. What it had judged by then::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      18 of 18 items passed, 0 s
    PASS  bench        17 of 17 items passed, 109 s
    FAIL  crossings    5 of 8 items passed, 211 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_ws_gate (clk).
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 850 s
    PASS  grid         7 of 7 items passed, 965 s
    PASS  macros       11 of 11 items passed, 1028 s
    PASS  parasitics   3 of 3 items passed, 1162 s
    PASS  electrical   19 of 19 items passed, 1162 s
    PASS  slack        63 of 63 items passed, 1167 s
    PASS  corners      14 of 14 items passed, 1167 s
    PASS  power        5 of 5 items passed, 1306 s
            note: each rpk_slice counts with the 43.25 mW of its own run
    PASS  drc          3 of 3 items passed, 1639 s

Also passed: size, structure, design, placement, coverage, rtl. The ir,
routing, clocks, sdc, constrained, exceptions, levels and goals checks had not
ended, so the top's IR drop with the slices' power counted is still not
measured on the final grid.

The crossings check had not run on the top since ``u_ws_gate`` was added
(7912b4c): the earlier ``--only`` runs left it out. The flop is cleared by
``rst_n`` at once and takes the core reset synchronizer's output, which holds
the flop's reset value for two edges after the release; it is no synchronizer
chain. Commit 6b31e1e lists it as a crossing of scheme ``other`` with that
reason, and ``signoff run --only crossings`` on the same layout then passes 9
of 9 (the entry is printed as listed with a reason and not verified). The top's
whole run has to be made again from the start with the entry in place.

Time needed
-----------

From an empty build folder: the build takes minutes where the flow's results
are already known to the tools, the views about 40 minutes, the slice's whole
run 23 minutes at ``-j 14``, and the top's whole run at least two hours, since
each mode's audit runs on one thread.
