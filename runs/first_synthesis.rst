First synthesis of both levels
==============================

Both levels were synthesized at full size at the SS corner with the
constraints of ``func`` (``make slice-synth top-synth``, 8 threads, about
80 s each). The slice was synthesized from commit e7b553a, the top from the
RTL of 08:26 that became commit 327050e after timing changes in the directory
and the warp scheduler port.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2, with macros)
     - SLVT
   * - ``rpk_slice``
     - 44,441 (plan 58,000)
     - 11,796 (bound 12,800)
     - 8,903
     - 4.8%
   * - ``rpk_top`` own logic
     - 60,540 (plan 32,000, limit 64,000)
     - 11,703 (bound 12,800)
     - 13,787
     - 11.9%

Slice by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_sched`` (tables, lookup, match)
     - 22,347
     - 4,566
   * - ``u_egress``
     - 8,820
     - 5,228
   * - ``u_xbar``
     - 3,446
     - 579
   * - ``g_bank`` (8 collars)
     - 1,834
     - 520
   * - ``u_ingress``
     - 1,460
     - 881
   * - ``u_bist``
     - 91
     - 19
   * - across unit borders
     - 6,443
     - 3

``BANKS`` stays at 8. The slice came out 23% under the plan's 58,000 cells,
and 8 is the top of the accepted range, so the count can't be brought nearer
by the parameter. Most of the gap is the scheduler, which precomputes its
requests in registers instead of the wider combinational selection that the
plan estimated.

The top's own logic is nearly twice the plan. The directory (26,226 cells)
compares eight keys against 32 entries in a pipelined CAM with forwarding,
and the key queues (18,452) hold their four-beat write buffers and tag FIFOs in
flops. Both levels are under their scan bound of 8 chains of 1,600 flops.
The top is under the specification's ceiling of 64,000, but the plan's
figure for it should be revised at RTL freeze.
