Port buffer bands, one clock for both levels, and the doubled grid
==================================================================

The whole sign-off of the top of 2894893 left electrical and parasitics open
on 4,908 processing-block ports, and flat timing of both levels missed setup
by 17.4 ps at SS (func and mbist) and hold by 6.7 ps at FF (shift). Commits
7912b4c to 5f8cbb4 close these, with the slice rebuilt on commit 0688956. The
figures are from the flow's own routed timing, ``make flat-timing`` and
``signoff run --only`` on each layout.

Port buffers
------------

Each slice's processing-block edge lay on the die edge, so each die pin sat on
its slice pin, with no cell of the top and no wire between them. The top now
has a band of rows 4.05 um deep along the north and south edges, between the
die edge and the slices' halo, with a ``BUFx2`` on every processing-block
port. The bar was trimmed from 96.552 to 96.024 um so that the die is a whole
number of rows. The die is 396.768 x 283.500 um (112,484 um2, against the
113,000 um2 goal). On 69b1a1e, sign-off's electrical and parasitics checks
failed only on their pending rows, which no longer covered a miss::

    FAIL  parasitics   3 of 4 items passed, 2374 s
            fail pending/*: nothing fails under the pending row rpk_top:parasitics: remove the row
    FAIL  electrical   19 of 20 items passed, 2375 s
            fail pending/*: nothing fails under the pending row rpk_top:electrical: remove the row

The two rows were removed after that run.

One clock for both levels
-------------------------

Port budgets count from the mean clock arrival at the registers. In the top's
own timing that mean is over the top's 12,000 registers, and in flat timing
over all 59,000, four fifths of them in the slices. The top's tree had
clocked its registers 45 ps after the slices' to leave hold at slice inputs
with no top cell. Measured in flat timing of 2894893, the slices' registers
were 43 ps before the top's at SS and 20 ps before at FF, so the flat mean lay
34 ps (SS) and 16 ps (FF) before the top's own, and flat timing missed what
the top's timing passed. With a port buffer on each slice input, the lag was
removed (69b1a1e). In flat timing of 69b1a1e the slices' registers lie 4.9 ps
after the top's at SS and 11.3 ps after at FF.

The ``ws_`` readies and valids were gated by the core reset synchronizer, 216
um from the east pins. A gate flop of the port's own beside the east pins
(``u_ws_gate``, 7912b4c) closes the port at once from ``rst_n`` and opens one
edge after the synchronizer. The bench passes 17 of 17 runs and crossings 8 of
8.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - 2894893 (CI run of 640250e)
     - 69b1a1e
     - 5f8cbb4 with the slice of 0688956
   * - Setup, func and mbist at SS
     - -17.4 ps
     - +31.4 ps
     - +31.4 ps
   * - Hold, shift at FF
     - -6.7 ps
     - +7.9 ps
     - +6.3 ps
   * - Hold, func and mbist at FF
     - +0.9 ps
     - +7.9 ps
     - +6.3 ps

The worst flat paths of the last column lie inside the slice, at the slice's
own routed figures (setup +31.4 ps at SS, hold +6.3 ps at FF).

IR drop with the slices counted
-------------------------------

The ir check of the top of 69b1a1e read 3.23% on VDD and 3.18% on VSS, against
2.0%. It was the first run in which the slices counted with their own run's
power (43.8 mW each, 185 mW of macros in all). The earlier top runs, which read
1.83% and 1.98%, had started while the slice's run was going, found no report
of it, and counted the slices at no power (10.0 mW of macros, the key queues
alone). The worst points were the slices' centres and the bar's edge rows by
the channel mouths.

Doubling M8 (5.4 um per supply) and M9 (10.8 um) took the drop to 2.19% and
2.06%, the worst points then on the bar's edge rows by the channel mouths,
whose rails ran 5.4 um to the nearest M5 strap of their supply. The bar's M5
straps were then doubled too (5f8cbb4). Its ``--only ir`` run read 1.09% on
both supplies, but it started as the slice's whole run began, found no slice
report, and again counted the slices at no power. The worst points of the
top's own cells fell from 15.4 to 7.6 mV, but the drop with the slices counted
has not been measured on this grid.

.. list-table::
   :header-rows: 1

   * - Supply
     - 69b1a1e, slices counted
     - M8 and M9 doubled, slices counted
     - 5f8cbb4, slices not counted
     - Limit
   * - VDD
     - 3.23%, 22.6 mV at u_slice0
     - 2.19%, 15.4 mV at the bar's south edge (slices 10.8 mV)
     - 1.09%, 7.6 mV at a clock leaf buffer
     - 2.0%
   * - VSS
     - 3.18%, 22.3 mV at u_slice2
     - 2.06%, 14.4 mV in the north channel (slices 12.3 mV)
     - 1.09%, 7.6 mV at a clock buffer
     - 2.0%

The band straps first came out trimmed or dropped where a mesh strap of the
other supply stood within about 1 um. The bands now have VSS outside and VDD
inside, beside the mesh's outermost VDD straps.

The slice
---------

The slice's grid now has a strap pair at each rail end beside the bank halos,
where rails had run up to 5.3 um to a stack (rail reach check, 0688956). Its
ir check on that layout reads 0.31% on VDD and 0.35% on VSS. Its clock tree
uses the shared leaf search, which gave the same tree. A re-split of the
processing-block budgets (400 ps in, 395 ps out) gave a different slice
netlist whose route left 663 markers, so it was reverted (0d57281). The top's
inputs use up to 55.1 ps of their 50 ps share, which the slice's 37.5 ps of
setup slack on those paths covers.

Not run here
------------

The top's whole sign-off has not run on 5f8cbb4, and its ir check with the
slices' power counted has not run on this grid. The other layout checks ran
with ``--only`` and pass, drc 3 of 3 and lvs among them. The slice's whole run
with ``--record`` passed on 0688956 (30 checks). A clean CI run of d0d8bff
passed and rebuilt both levels' DEF, netlist and SPEF byte for byte.
