Top power grid and port buffers
===============================

The first whole sign-off of the top failed its IR drop at 7.80% on VDD and
5.08% on VSS, against 2.0%, and its DRC deck found two rules broken by the
grid's via stacks. Commit 2894893 changes the grid and adds the port buffers.
The top was routed again on the same slice (commit 4cf1e73), and
``signoff run --only ir,electrical,parasitics`` was run on it.

IR drop
-------

The drop map of the first top showed the bar at 7 to 15 mV in its middle and
40 to 55 mV along its north edge on VDD and its south edge on VSS. The slices
were not the cause. In the bar the rails reach the mesh only through M5 straps
of 0.12 um, and the M8 straps stood 21.6 um apart for each supply. The VDD
strap nearest the north edge lay over the slice halo, where no M5 strap of the
top meets it, so the rows along that edge were fed through 20 um of M5 from
the next strap down. The south edge had the same fault on VSS.

The M8 straps now stand 10.8 um apart for each supply, 5.4 um between the two
supplies, and half a step off the bar's centre. Each supply then has a strap
within 6 um of either bar edge, and the middle of the bar is at most 5.4 um
from one.

.. list-table::
   :header-rows: 1

   * - Supply
     - First top (c50ee01)
     - New grid (2894893)
     - Limit
   * - VDD
     - 7.80%, 54.6 mV at y 183.9 um
     - 1.83%, 12.8 mV at axi_delay_1_3
     - 2.0%
   * - VSS
     - 5.08%
     - 1.98%, 13.9 mV at a clock buffer in the north channel
     - 2.0%

VSS passes with little room. The worst points now lie in the north channel
and at the west end of the bar, not along the bar's edges.

Via stacks
----------

The deck found 191 markers of M6.W.2 (the M6 width limit of 0.64 um in y) and
29 of V7.M7.EN.1 on the first top, all at the stacks from M5 to M8. A stack
across the whole 1.6 um M8 strap left an M6 pad 1.51 um tall, and its V7
array ran 32 nm past the M7 pad at the strap's lower edge. The stacks now take
seven rows of cuts, which gives M6 and M7 pads of 0.52 um with 11 nm of
enclosure at both ends. The whole sign-off run of the new top judges the deck.

Port buffers
------------

Every port other than the processing-block feedthroughs and the two clock roots
now has a buffer at its pin, 245 in all, and the net between them is held.
Before, sign-off counted 38 such ports that met top logic directly (``axi_rst_n``, most AXI4-Lite
inputs, the ready and valid outputs, four ``scan_out`` bits, ``test_clk``,
``test_mode``). The test_mode buffer of the clock tree stage now finds its net
through the slice pin, since the port's own net ends at the port buffer.

::

    OPEN  electrical   18 of 19 items passed
            fail port_buffers: 4908 ports meet logic with no buffer or pad between: pb0_in_data[0], ...

The slew miss of the first top is gone. The 4,908 ports left are the
processing-block feedthroughs, whose die pin lies on the slice pin. The
parasitics check still finds those same 4,908 nets without a wire. Both stay
open.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - c50ee01
     - 2894893
   * - Setup WNS at SS, func
     - +14.4 ps
     - +13.2 ps
   * - Hold WNS at FF, func
     - +10.3 ps
     - +11.5 ps
   * - Hold WNS at FF, shift
     - +10.3 ps
     - +8.7 ps
   * - Flat setup at SS, func
     - -4.7 ps
     - -17.4 ps
   * - Flat hold at FF, func
     - -1.1 ps
     - +0.9 ps
   * - Flat hold at FF, shift
     - +0.6 ps
     - -6.7 ps

The flat run got worse on two groups of paths. The four ``ws_`` ready and
valid outputs run from the core reset synchronizer by the bar's centre across
216 um to the east pins, and now also through the port buffer. In shift at FF,
86 AXI4-Lite and ``scan_en`` inputs miss hold by up to 6.7 ps. The flat budgets
count from the mean of all registers, the slices' included. The top's own
timing meets both, so the flow does not see these misses. Both groups stand in
signoff/pending.
