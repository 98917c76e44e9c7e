Whole sign-off of the final layouts
===================================

``signoff run signoff/rpk_slice.toml --record`` and ``signoff run
signoff/rpk_top.toml --record`` ran on the slice of commit 4cf1e73 and the
top of commit 2894893 (the new grid and the port buffers), in every mode. The
top is the one that the clean CI run of 88b9203 rebuilt byte for byte, on the
same slice.

Slice
-----

The first run (``-j 4``) passed 28 checks and failed only ``record``. That
check wrote its 17 figures to ``runs/signoff.csv`` and then failed on the
list of open items, which still held the row for the missing record when the
run started. The row was removed and the run was made again (``-j 3``, 2 hours
24 minutes), which ends::

    SIGNOFF PASS rpk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, the same as the first run's, are the slice's rows in
``runs/signoff.csv``: setup slack +28.5 ps and hold slack +7.1 ps at sign-off's
extraction, 43.77 mW at TT on the workload, 9,065.6 um2 of cells.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, placement, size, structure, grid, design, crossings, lvs, equiv,
       macros, rtl, parasitics, electrical (19 of 19), slack (54 of 54),
       corners, bench, routing, coverage, power, ir, drc, gatesim (24 of 24),
       mutants, clocks (15 of 15), sdc (29 of 29), constrained, exceptions,
       goals
   * - fail
     - record, first run only: the stale row
   * - not applicable
     - frozen, antenna (the kit has no antenna rules), rebuilt, levels (the
       slice holds no hardened block), faults

Excerpts of the first run::

    PASS  ir           2 of 2 items passed
            drop/VDD: 0.78686 % (at most 1), 5.51 mV at clkbuf_5_6__f_clk (51.678, 52.65)
            drop/VSS: 0.82186 % (at most 1), 5.75 mV at clkbuf_5_6__f_clk (51.678, 52.92)
    PASS  slack        54 of 54 items passed
            setup/func/SS: 0.028544 ns (at least 0), s2i_valid to u_egress.head_meta[10]$_DFF_P_/D
    PASS  clocks       15 of 15 items passed
            port_skew/func/SS/clk: 0.013019 ns (at most 0.041667)
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row rpk_slice:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared

Top
---

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, size, design, structure, bench (17 items), placement, coverage,
       crossings (8 of 8), equiv, grid, gatesim (24 of 24), rtl, lvs, macros
       (11 of 11), power, slack (63 of 63), corners, ir (2 of 2), routing,
       mutants, drc (3 of 3), exceptions, clocks (21 of 21), constrained (26 of
       26), sdc (31 of 31), goals
   * - fail
     - levels (see below)
   * - open
     - electrical (18 of 19) and parasitics (0 of 3), both on the 4,908
       processing-block feedthroughs, under their rows in signoff/pending
   * - not applicable
     - frozen, antenna, rebuilt, faults, record (written with --record)

Excerpts::

    OPEN  electrical   18 of 19 items passed, 2120 s
            fail port_buffers: 4908 ports meet logic with no buffer or pad between: pb0_in_data[0], ...
    OPEN  parasitics   0 of 3 items passed, 2120 s
            fail SS: 4908 of 86990 loaded nets have no or partial parasitics (unrouted or open?): pb0_in_data[0], ...
    PASS  ir           2 of 2 items passed, 3452 s
    PASS  drc          3 of 3 items passed, 5255 s

The deck passes on the new grid: the 191 markers of M6.W.2 and the 29 of
V7.M7.EN.1 that the first top showed are gone. ``signoff run --only
ir,electrical,parasitics`` on the same layout read 1.83% on VDD and 1.98% on
VSS.

The clocks, sdc, constrained and exceptions checks audit every port in each
mode at SS, two modes at a time. On the top, with 5,120 ports, one mode took
about two hours, and the whole run four and a half. Its last lines::

    PASS  exceptions   3 of 3 items passed, 15768 s
    PASS  clocks       21 of 21 items passed, 15770 s
    PASS  constrained  26 of 26 items passed, 15773 s
    PASS  sdc          31 of 31 items passed, 15798 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL rpk_top (not signed off): 26 passed; failed: levels; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the top's rows in ``runs/signoff.csv``. The levels check
failed with "no run of its own has judged this GDS". The slice's passing run
ended three hours after the top's run had started. Run again afterwards, with
``--only levels`` on the same GDS and RTL, it passes (1 of 1).
