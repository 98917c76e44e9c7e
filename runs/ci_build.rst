Clean build as CI runs it
=========================

``bash .ci/run`` on a fresh clone of commit 9a516bf, with an empty HOME and the
sign-off limits beside it, took 30 minutes (``make -j 2 ci``: the sign-off
chain and the flow chain side by side, 8 threads each). Every step passed;
the top's mutant check is open, as listed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff lock``
     - pass
   * - design and bench, slice (tested where it stands in the top)
     - pass, 15 of 15 items, 134 s
   * - design and bench, top
     - pass, 17 of 17 items, 146 s; cycles per warp 4.000 (block), 16.000 (slice 0), MBIST 2,582 cycles
   * - mutants, slice
     - pass, 308 s, 6 survivors
   * - mutants, top
     - open: 24 of 30 over all modules (needs 26), control bar met, 668 s
   * - slice flow
     - synthesis 44,441 cells, 11,796 flops; floorplan 62.0%; placed 52,181 cells, WNS +46.0 ps, hold +16.2 ps
   * - top flow
     - synthesis 58,272 cells, 12,055 flops; placed WNS +39.8 ps, hold +8.3 ps (func); shift +485.4 ps
   * - trial route, top
     - no global-route overflow (23.4% used, tightest area 122%); detailed route 0 violations
   * - placed slack against open items
     - pass at both levels
   * - ``signoff run --early``, slice on its placed DEF
     - partial as intended: lock, placement, exceptions, constrained (26 items), sdc (29) pass
   * - ``signoff run --early``, top on its placed DEF
     - partial as intended: lock, placement, exceptions, constrained (26), sdc (31) pass
   * - floorplan and scan targets
     - pass at both levels (slice 65.2% after placement); the bad case fails with its seven faults

Scan chains: the slice has 8 of 1,471 to 1,475 flops; the top 8 of 1,506 to
1,507, with the 103 AXI4-Lite flops at the head of chain 32 behind a lockup
latch. Not run here: clock trees, detailed routing of the slice, GDS, the
whole sign-off, coverage, gate-level simulation and equivalence.

A second clean run, of commit ddfa31e, failed only where the list of open
items still held the top's mutant row: the top now catches its mutants
(one survivor, bit 20 of the 32-bit completion counter) and sign-off fails a
row under which nothing fails. The row was removed. The run's other steps
passed as before, and the placed slack of ddfa31e, run by hand in that build,
is slice +46.0 ps setup and +16.2 ps hold, top +45.9 ps setup and +4.3 ps hold
in func and mbist and +589.1 ps in shift. That run stopped before the top's
trial route and early sign-off, which therefore stand on the 9a516bf run.

A third clean run, of commit 7f2a741, passed in 32 minutes 41 seconds with
every step, the top's trial route and both early sign-off runs included. The
top's mutant check met both bars there (one survivor, the completion
counter's bit 20) and the slice's kept four survivors.

A clean run of commit c5dfe87, the first with both levels routed in CI,
passed in 45 minutes (``CI EXIT 0``). It builds both levels to GDS, checks
their routed slack at SS and FF (slice +21.6 ps setup at SS and +7.9 ps hold
at FF, top +14.4 and +10.3 ps, shift met at both), and then runs the layout
checks of both levels, the scan shift through all 40 chains, the four-state
reset check of both netlists, flat timing (open, four misses listed), the
target and layout bad cases and the equivalence of both netlists with the
RTL (slice and top equivalent, the bad netlist not). Every figure equals the
build of the same commit by hand, so the flow repeats exactly.

A clean run of commit f6fe99f, with the fixed top abstract and the open items
of the final layouts, passed as well (``CI EXIT 0``, 42 minutes).

A clean run of commit 88b9203, with the top's new grid and port buffers and
the slice on the shared scripts, passed in 34 minutes (``CI EXIT 0``). Its top
DEF, netlist and SPEF equal those of the top that the whole sign-off judges,
and its slice DEF equals the slice of 4cf1e73, byte for byte. Flat timing
there is open with three misses, all listed: setup -17.4 ps at SS in func and
mbist, and hold -6.7 ps at FF in shift. Both netlists are equivalent to the
RTL, and all 40 chains shift.

A clean run of commit ebf5032, the first with the slice's row in
``runs/signoff.csv`` and the top's record as an open row, passed in 35
minutes (``CI EXIT 0``).
