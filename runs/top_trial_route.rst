Top placement and trial route: key queue orientation
====================================================

The key queues stand upright (R0 and MY, 16.72 x 84 um) from the first
floorplan, because a rotated SRAM would run its fins and gates across those of
the rest of the die. The bar is 96.552 um, the die 386.328 x 275.928 um
(ratio 1.4001), the channels 11.976 um. This trial decided where the queues sit
in the bar and whether the stage-2 buses route around them and the keep-out.

Four runs, each with a global route and a detailed route capped at 30 minutes
(4 threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route usage / tightest area
     - Detailed route
     - func WNS / TNS (ps)
   * - A
     - queue pairs half way to the ends of the bar
     - 30.1% / 140%
     - 1,239 violations left at the cap, M6 and M7 shorts at the west pair
     - -68.1 / -5,610
   * - B
     - pairs further out (0.7 of the half bar)
     - 24.4% / 122%
     - 1 left after 5.7 min
     - -47.9 / -3,110
   * - C
     - and no east pins in the keep-out's span
     - 24.0% / 121%
     - 1 left, a spine M5 strap too close to slice 1's supply shape
     - -66.8 / -4,298
   * - D
     - and a 2 um grid halo around the slices
     - 24.5% / 122%
     - 0 after 8.0 min
     - -53.6 / -3,028

In run A the buses from the slices crossed over the west queue pair on M6 and
M7 on their way to the crossbar, and shorted there. Moving the pairs out
towards the ends of the bar let the buses converge between them, as the plan
intended. Run D has no global-route overflow on any layer (M4 the busiest at
42.8%) and a clean detailed route, so the queues stay upright where they are.
A and B differ also by a 0.58 um change of the slice outline.

Placed timing of run D misses by 53.6 ps. The worst paths are in the warp
scheduler port (``taken_lanes`` to ``taken``, 23 cells) and the directory's
state and free-count update (23 to 29 cells), and ``scan_en`` to the slices,
which is static in ``func`` and is now held by case analysis there. The top's
RTL was pipelined at those two places afterwards.

Not checked here: clock trees (the trial routes the clocks as plain nets),
the kit's DRC deck, LVS and IR drop.
