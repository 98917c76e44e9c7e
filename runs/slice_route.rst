Slice clock tree, routing and first whole sign-off
==================================================

The slice's flow now goes on from placement through the clock tree, repair,
routing, fill and GDS (``make slice-routed``, 8 threads, about 6 minutes
after placement; commit f0d7f1c with the RTL of ddfa31e).

Clock tree: 11,796 sinks, 592 buffers (BUFx12f, BUFx24 root), 9 levels,
latency 224 to 243 ps and 18.6 ps of skew at SS at the tree step. The banks'
clock pins were taken off before the tree and hung on the register tree after
it, each through its own BUFx24 fed from the parent of the nearest leaf, so
they are clocked about 20 ps after the latest flop. ``scan_en`` got a tree of
641 buffers. About 7,800 hold buffers went in, mostly on scan links at FF, and
the final netlist has 64,173 cells.

Global route left 1,005 tracks of overflow with the stock layer adjustment of
0.25. With 0.10 on M2 and M3 and 0.05 on M4 and M5, 5 tracks remain on 5 gcell
edges just below the banks' pin sides, where free tracks are left. The detailed
route went 10,469, 4,530, 2,705, 1,823, 1,062, 180, 35, 9, 0 violations. A first
attempt stalled at 3 markers on bank 3: the router dropped a via from M5 just
inside the bank edge, 24 nm from the bank's own M4 supply rail. M5 keep-outs
along the banks' pin edges during routing cured it; they are taken out before
the database is written.

Routed timing, by the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func
     - +32.4
     - +126.5
     - +22.4
     - +7.0
   * - mbist
     - +32.4
     - +126.5
     - +22.4
     - +7.0
   * - shift
     - +4,040
     - +4,860
     - +22.4
     - +7.0

The first whole ``signoff run signoff/rpk_slice.toml`` on this layout passed
lock, design, bench, coverage, mutants, size, equiv, rtl, crossings, placement,
macros, grid, routing (6 of 6), corners, parasitics, slack (54 of 54),
electrical (19 of 19), power, lvs and drc (36 of 171 windows). It failed:

- ir: 1.19% on VDD and 1.11% on VSS against the slice's share of 1.0%, worst at
  one of the BUFx24 bank clock buffers. A smaller buffer there or a denser grid
  over the bank channels is the next trial.
- gatesim: 11 of 24 netlist runs. ``mbist_fault`` planted its faults in no
  macro model of the netlist, on both netlists, so the bench's name match is
  at fault, not the layout. Seed 2 on the final netlist trips the stage-2
  permission assertion in every other run; not diagnosed yet.
- structure: ``test_mode`` is an unread input of the slice.

The run's ``clocks`` check and the ones after it had not reported when the
session's work stopped, so they stand unjudged. The top has no clock tree or
routing yet.
