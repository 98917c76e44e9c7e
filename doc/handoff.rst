Maconel-RPK hand-off
====================

Maconel-RPK regroups the threads of the four processing blocks (PB0 to PB3) by
their hit-shader key after ray traversal, and streams each new warp to the
processing block that owns its landing slot. It is one hard block,
``rpk_top``, built in ASAP7 for 1.2 GHz. Four copies of the hardened slice
``rpk_slice`` sit at its corners, one for each processing block, and the top
logic with its four key queues fills the cross-shaped spine between them. The
block holds 36 SRAMs, has full scan and runs MBIST from its registers. What is
seen at its ports is given in *Maconel-RPK interface*, and how it works in
*Maconel-RPK specification*.

This note is for the team that places the block in the shader core. The views
come from ``make handoff``, for each level: GDS, LEF, Liberty at SS, FF and TT,
the netlist, the parasitics and the constraints of each mode. The top's GDS
holds the slices, and its netlist instantiates ``rpk_slice``, whose netlist
comes with the slice's views.

The slice is signed off and the top is not. The top's whole sign-off passes 26
checks, timing in every mode, DRC, LVS and IR drop among them, and leaves the
electrical and parasitics checks open on the processing-block feedthroughs
(whole sign-off of the top of commit 2894893 on the slice of commit 4cf1e73,
run record *Whole sign-off of the final layouts*). Its levels check failed
only because the run started before the slice's own run had passed, and it
passed when run again. The open items are listed at the end.

Figures that depend on the top's layout (its die, pin positions, clock
arrival and IR drop) stand together in the last section, for the layout that
sign-off judged. Every other figure names its run where it is given.

Pins
----

The processing-block ports lie on the north edge (PB0 and PB1) and the south
edge (PB2 and PB3), each over the slice that serves it. The warp scheduler port
is on the east edge, and AXI4-Lite, clocks, resets and test on the west edge.
The counts are those of the routed top of commit 2894893.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layer
     - Pins
   * - North
     - ``pb0_*``, ``pb1_*``, straight to the slices
     - M5
     - 2,454
   * - North
     - ``pb0_in_ready``, ``pb0_out_valid``, ``pb1_in_ready``, ``pb1_out_valid``
     - M7
     - 4
   * - South
     - ``pb2_*``, ``pb3_*``, straight to the slices
     - M5
     - 2,454
   * - South
     - ``pb2_in_ready``, ``pb2_out_valid``, ``pb3_in_ready``, ``pb3_out_valid``
     - M7
     - 4
   * - East
     - ``ws_*``
     - M4 (25), M6 (15)
     - 40
   * - West
     - ``s_axi_*``
     - M4 (63), M6 (49)
     - 112
   * - West
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``
     - M4 (46), M6 (35)
     - 81
   * - West
     - ``clk``, ``test_clk``, ``rst_n``, ``axi_rst_n``, ``test_mode``
     - M4
     - 5
   * - West
     - ``axi_clk``
     - M6
     - 1
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - 18 straps each

A processing-block pin that runs straight to its slice lies on the slice's own
pin at the die edge, so the first cell behind it is the slice's port buffer.
The ready and valid outputs pass a gate of the top that closes them in reset,
and stand on M7 beside the other pins of their block. Every other port has a
buffer of the top at its pin, except ``clk`` and ``axi_clk``, which go straight
to the clock muxes. The bit order along each edge is in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Relation to ``clk``
   * - ``clk``
     - 1.2 GHz (833.33 ps)
     - Core clock of the top and the four slices.
   * - ``axi_clk``
     - 600 MHz
     - Rising edges aligned with every second rising edge of ``clk``, from the
       same source. Clocks only the AXI4-Lite registers.
   * - ``test_clk``
     - 100 MHz
     - Asynchronous to both. Runs the block only with ``test_mode`` high, when
       it replaces ``clk`` and ``axi_clk``.

``clk`` and ``test_clk`` meet in a clock mux beside the west pins, and a
second mux replaces ``axi_clk`` by ``test_clk``. Both are selected by
``test_mode``. Paths between ``clk`` and ``axi_clk`` are timed as synchronous,
at one core period, and the block balances its AXI tree to the arrival of
``clk`` at the crossing registers. The parent must therefore deliver the two
clocks edge-aligned at the pins, with a fixed phase. Skew between the two pins
is covered by no margin of the block beyond the uncertainty that every path
has (25 ps for setup and 8 ps for hold). No path crosses between ``test_clk``
and a functional clock.

The port budgets count from the mean clock arrival at the registers behind the
ports (Budgets below). The parent should therefore clock its own registers on
these interfaces together with the block's port registers, and drive ``clk``
and ``axi_clk`` early by the block's insertion delay. The top's Liberty views
count the insertion delay into every arc, so a tree builder that reads the
delay of a macro pin from its view balances the pin correctly, as the top does
with the slices. The insertion delays and the arrival at the slice registers,
which sit behind the processing-block ports, are in the figures of the top at
the end. The delay can shrink from SS to FF by another factor inside the
block than in the parent's tree, so hold on the processing-block ports must be
checked at FF with the block's FF view.

Resets
------

``rst_n`` resets the core side and ``axi_rst_n`` the AXI4-Lite side. Both are
active low, asserted asynchronously and released synchronously. Each must stay
low for at least four cycles of its own clock, with that clock running. From
the moment a pin falls, every ready and valid output of its domain is low:
``pbN_in_ready``, ``pbN_out_valid`` and the ``ws_`` ready and valid outputs for
``rst_n``, and the ``s_axi_`` ready and valid outputs for ``axi_rst_n``. After
the pin rises, a synchronizer of two flops and two more plain flops pass the
release, and the top's registers run from the fifth edge. The slices follow one
edge later. The first transfer can be accepted on the edge at which a ready
output is first high again.

The two resets are independent, and neither needs the other first. At power-up
the parent holds ``test_mode`` and ``scan_en`` at 0, starts ``clk`` and
``axi_clk``, and holds both resets low for at least four cycles. After the core
reset the block holds no landing slot and raises ``ws_drop_valid``. The warp
scheduler takes it and then releases the landing slots that it wants the block
to use, and the processing blocks may send as soon as ``pbN_in_ready`` is
high.

A core reset alone empties the slices, the key queues and the directory, drops
every landing slot grant and ends a running MBIST with its result cleared.
AXI4-Lite registers keep their values, and an access to a core-side register
during the reset completes with SLVERR. An AXI4-Lite reset alone returns the
registers to their defaults (``IDLE_LIMIT`` to 0x100) and abandons an access
in progress, while traffic and a running MBIST go on. The rules are given in
full in *Maconel-RPK interface*, Clocks, resets and test.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 28 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk``, ``axi_clk``
     - Normal operation
   * - ``mbist``
     - 0
     - 0
     - ``clk``, ``axi_clk``
     - MBIST started through AXI4-Lite, at full speed
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``test_clk`` on both muxed clocks
     - Scan load, unload and capture

``test_mode`` is static. The clock muxes have no glitch protection, so it must
change only while the clocks are stopped. ``scan_en`` drives the scan flops and
the test enable of the clock gates, so that registers behind a gate shift too.
It has its own buffer tree at each level (657 buffers in 12 levels in the top
of commit c50ee01, run record *Top clock trees and routing*, and 641 in the
slice of commit f0d7f1c, run record *Slice clock tree, routing and first whole
sign-off*). In ``func`` and ``mbist`` it must be held at 0, which is how those
modes are timed.

Scan chains
-----------

Scan is full scan with 40 chains from ``scan_in[39:0]`` to ``scan_out[39:0]``.
Chains 8s to 8s+7 run through slice ``s`` and chains 32 to 39 stay at the top.
The slice chains hold 1,471 to 1,475 flops and the top chains 1,506 to 1,507,
and all 40 shift in a simulation of the routed netlists (scan check in the CI
run of commit 88b9203). Chain 32 starts with the 103 flops on the AXI4-Lite
clock, followed by a lockup latch that is open while ``test_clk`` is low and
then by core flops. The flops of the two reset synchronizers are on no chain,
and from commit 7912b4c on neither is the gate flop of the warp scheduler port
(``u_ws_gate``), which ``rst_n`` clears asynchronously.

Each scan flop (``SDFHx1``) has only an inverted output, so every stage of a
chain inverts. A chain passes its input inverted when its count of inversions
is odd, and every pattern must allow for this. A full load of the longest
chain takes 1,507 shifts, about 15 us at 100 MHz.

The chain map for pattern generation is written by the scan scripts of the
project (``scripts/scan``) from the routed netlists and the stitch reports of
both levels, and kept under ``views/``. For each level it gives a summary line
for each chain (its ports, length, lockup latches, whether it inverts, its
clock edge and the clock root of each run of flops), the input port behind
each clock root, and the flops outside every chain. It then lists each chain
in shift order, one flop a line with its position and the parity of the
inversions from ``scan_in`` to its input, with the lockup latches between
them. The script checks the map against the netlists and the stitch reports
before it writes it.

MBIST
-----

Each of the 36 macros has a collar, and five controllers (one in each slice and
one at the top) run a March C- on all of them at once. Software runs the test
through AXI4-Lite:

#. Empty the block. Traffic present when the test starts is discarded, and
   the landing slots that it held come back through ``ws_drop``.
#. Write 1 to ``MBIST_CONTROL.START``.
#. Poll ``MBIST_STATUS`` until bit 1 (done) is set.
#. Read ``MBIST_FAIL_BANKS`` and ``MBIST_FAIL_QUEUES``.
#. Let the warp scheduler take ``ws_drop_valid`` and release its landing
   slots again.

While the test runs, the ingress ports, ``ws_rel_ready`` and
``ws_flush_ready`` are low and the egress ports send nothing. When it ends, the
datapath is cleared as by a core reset. A start while the test runs is ignored,
and the result stays until the next start or core reset. From the write of
``START`` to the read that sees done the test takes 2,582 core cycles (bench
run ``mbist`` on the RTL of a61a03e, and the MBIST check of the routed
netlists below), against a limit of 12,000.

.. list-table::
   :header-rows: 1
   :widths: 12 26 8 10 44

   * - Offset
     - Register
     - Access
     - Reset
     - Bits
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - 16: MBIST running (besides the directory counts)
   * - 0x010
     - ``MBIST_CONTROL``
     - WO
     - 0
     - 0: ``START``
   * - 0x014
     - ``MBIST_STATUS``
     - RO
     - 0
     - 0: running, 1: done, 2: a macro failed
   * - 0x018
     - ``MBIST_FAIL_BANKS``
     - RO
     - 0
     - ``8s+b``: bank ``b`` of slice ``s`` failed
   * - 0x01C
     - ``MBIST_FAIL_QUEUES``
     - RO
     - 0
     - ``q``: key queue ``q`` failed

The MBIST check of the routed netlists (scripts of commit f988118, on the top
of commit 2894893 with four copies of the slice of commit 4cf1e73) runs the
test three times through AXI4-Lite: with no fault, with a fault planted in one
bank of each slice, and with faults in three key queues and one more bank.
Each run reports every macro as expected.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Macros
     - Fail bits
     - Run with no fault
     - Planted faults, all found with no other bit set
   * - Slice 0, banks 0 to 7
     - ``MBIST_FAIL_BANKS`` 0 to 7
     - all pass
     - bank 2
   * - Slice 1, banks 0 to 7
     - ``MBIST_FAIL_BANKS`` 8 to 15
     - all pass
     - banks 7 and 3
   * - Slice 2, banks 0 to 7
     - ``MBIST_FAIL_BANKS`` 16 to 23
     - all pass
     - bank 5
   * - Slice 3, banks 0 to 7
     - ``MBIST_FAIL_BANKS`` 24 to 31
     - all pass
     - bank 0
   * - Key queues 0 to 3
     - ``MBIST_FAIL_QUEUES`` 0 to 3
     - all pass
     - queues 0, 1 and 3

These results come from simulation with the memories' behavioural models. The
macros are the kit's example memories, so no result stands for a real array.

Supplies and IR drop
--------------------

The block has one supply pair, ``VDD`` and ``VSS``, with no power domain or
switch, at the kit's nominal 0.7 V. Timing is checked at SS (0.63 V, 100 C), TT
and FF, and power at TT. The supply pins are the top's M9 straps, 1.6 um wide,
running the full height of the die, one of each supply every 21.6 um and
10.8 um apart. The parent connects to these straps. Their positions are in the
figures of the top at the end.

Below the M9 straps, M8 straps of 1.6 um stand every 10.8 um for each supply.
In the spine the rails reach them through M5 straps of 0.12 um, and each slice
through its own M5 straps (0.12 um, every 5.4 um), which are the slice's
supply pins. The derivation is in *Maconel-RPK specification*, Layers and
power.

The static IR drop is limited to 3% per rail for the block as a whole, split
into 1.0% for a slice and 2.0% for the top, because the two levels' drops add.
Both levels were analysed with ideal supplies at their pins, so the parent's
own drop up to the M9 straps comes on top of the 3% and belongs to the
parent's budget. The slice drops 0.79% on VDD and 0.82% on VSS (whole sign-off
of the slice of commit 4cf1e73). The top's figures are at the end.

Power and IR drop rest on estimates for the macros: 1.5 mW for each bank and
2.5 mW for each key queue, 58 mW for the 36 macros. The kit's views of these
macros carry a placeholder clock energy (about 6.5 mW a bank and 3.2 mW a
queue at 1.2 GHz), which the flow removes from its copies of the views. On
the ``workload`` bench run at TT, sign-off reads 43.8 mW for a slice, 12.1 mW
of it in its banks, and 70.0 mW for the top's own cells and queues, 10.0 mW of
it in the queues (whole sign-off of the slice of 4cf1e73 and of the top of
2894893). The top's view of the slices carries no power, so the block takes
about 245 mW in all. The activity comes from a run without cell delays, so
glitch power is left out, and all these power figures are estimates.

Keep-out and layers
-------------------

A 24 x 24 um keep-out for the process monitor sits off centre in the east arm
of the spine. It holds no cells and no rows, and no wire of the block on M1 to
M7. Only the M8 and M9 supply straps cross it. Its position is in the figures
of the top at the end, and the routed top has no cell and no signal wire
inside it (target check of commit 2894893).

The top's LEF blocks M1 to M9 over the whole die, and the parent routes
nothing across the block. Inside, the slices route on M1 to M5 and the top on
M2 to M7, over the slices on M6 and M7 only. M8 and M9 carry the supply mesh,
and the supply pins are on M9.

Budgets
-------

The port budgets count from the mean clock arrival at the registers behind the
ports, and give the time that the parent may take outside the block. Minimum
delays are 0 at every port. The constraints assume a ``BUFx4`` driver on each
input and a load of 4 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 36 12 12 14 26

   * - Ports
     - Edge
     - Clock
     - Outside
     - Modes
   * - ``pb0_*``, ``pb1_*``
     - North
     - ``clk``
     - 330 ps
     - ``func``, ``mbist``
   * - ``pb2_*``, ``pb3_*``
     - South
     - ``clk``
     - 330 ps
     - ``func``, ``mbist``
   * - ``ws_*``
     - East
     - ``clk``
     - 420 ps
     - ``func``, ``mbist``
   * - ``s_axi_*``
     - West
     - ``axi_clk``
     - 830 ps
     - ``func``, ``mbist``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - West
     - ``test_clk``
     - 4 ns
     - ``shift``

Both levels meet timing with these budgets in every mode. The routed top of
commit 2894893 has +13.2 ps of setup slack at SS and +11.5 ps of hold slack
at FF in ``func`` and ``mbist``, and +8.7 ps of hold in ``shift`` (run record
*Top power grid and port buffers*). The slice of commit 4cf1e73 has +28.5 ps
and +7.1 ps (whole sign-off of that slice). Flat timing across both levels
still misses on a few ports, as listed below.

The IR share and the power are given above and the die size at the end. The
block repacks one warp every four core cycles with every egress port always
ready (``workload`` bench run on the RTL of a61a03e).

Known limits and open items
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Item
     - Figure
     - Run
   * - Processing-block ports without a buffer of the top (sign-off's
       electrical check)
     - 4,908 ports, whose die pin lies on the slice pin with the slice's port
       buffer behind it
     - whole sign-off of the top of 2894893
   * - Nets without parasitics (sign-off's parasitics check)
     - the same 4,908 nets, with no wire between die pin and slice pin
     - same run
   * - Flat setup at SS in ``func`` and ``mbist``
     - -17.4 ps on ``ws_rel_ready`` and three more ``ws_`` outputs, from the
       core reset synchronizer to the east pins
     - flat timing in the CI run of 88b9203
   * - Flat hold at FF in ``shift``
     - -6.7 ps on 86 AXI4-Lite and ``scan_en`` inputs
     - same run

The two sign-off items need rows of the top between the die edge and the
slices, with a buffer on each feedthrough. The flat misses come from budgets
counted from the mean arrival over all registers, the slices' included, while
the top's own timing meets both. Commit 7912b4c closes the ``ws_`` port with a
flop of its own beside the east pins, for the setup miss, and has not yet been
through a routed layout.

Besides these, the block has known limits:

* The memories are the kit's example macros, with a typical Liberty view only
  (timed with a 10% derate) and behavioural models. Timing into and out of
  them, MBIST results, power and IR drop rest on these models. They ship no
  layout, so the 36 memory cells of the GDS are empty.
* The kit has no antenna rules, so antennas are not checked.
* ``pbN_in_ready`` is decided a beat ahead and can drop for beat 15 of a warp
  when no warp slot is free. The source must then hold beat 15 and send it
  later (*Maconel-RPK interface*, Ingress).
* ``axi_clk`` must keep its phase to ``clk``, and ``test_mode`` must not
  change while a clock runs.

Figures of the top
------------------

These figures belong to the layout of the top that sign-off judged: commit
2894893 on the slice of commit 4cf1e73, rebuilt byte for byte by the CI run
of 88b9203. Positions are in um from the lower left corner of the die, in the
orientation of the LEF. The IR drop is sign-off's static analysis with ideal
supplies at the M9 straps (whole sign-off of the top of 2894893).

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Figure
     - Value
   * - Die
     - 386.328 x 275.928 um
   * - North pins of PB0 and PB1 (M5)
     - x 4.092 to 185.100 and 201.228 to 382.236
   * - North ready and valid pins (M7)
     - PB0 at x 94.544 to 94.736, PB1 at x 291.600 to 291.728
   * - South pins of PB2 and PB3 (M5)
     - x 4.092 to 185.100 and 201.228 to 382.236
   * - South ready and valid pins (M7)
     - PB2 at x 94.608 to 94.800, PB3 at x 291.664 to 291.792
   * - East pins, ``ws_*``
     - y 91.728 to 183.132
   * - West pins, ``s_axi_*``
     - y 93.468 to 179.676
   * - West pins, ``scan_in``, ``scan_out``
     - y 91.728 to 184.188
   * - West pins, clocks and resets
     - ``rst_n`` at y 101.916, ``test_clk`` 102.012, ``axi_clk`` 102.096,
       ``clk`` 102.108, ``axi_rst_n`` 102.204
   * - West pins, ``test_mode`` and ``scan_en``
     - y 115.740 and 179.004
   * - M9 straps, ``VSS``
     - 18, centred at x 2.0 + 21.6k (k = 0 to 17)
   * - M9 straps, ``VDD``
     - 18, centred at x 12.8 + 21.6k (k = 0 to 17)
   * - Process monitor keep-out
     - x 358.668 to 382.668, y 126.090 to 150.090
   * - Static IR drop, ``VDD``
     - 1.83% (12.8 mV)
   * - Static IR drop, ``VSS``
     - 1.98% (13.9 mV)

Clock arrival is the late arrival of the rising edge after the clock pin.
The figures of sign-off's clock check are the mean over the registers behind
the ports, from which the budgets count (whole sign-off of the top of
2894893). Those of the flat clock report are over all registers, with the 5%
late derate (``make clock-report`` on the same layouts, kept in
``build/h_area/flat``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` to the top's port registers, mean (sign-off)
     - 460.9 ps
     - 357.6 ps
     - 303.3 ps
   * - ``axi_clk`` to the AXI4-Lite port registers, mean (sign-off)
     - 464.9 ps
     - 359.0 ps
     - 305.1 ps
   * - ``test_clk`` to the port registers in ``shift``, mean (sign-off)
     - 463.1 ps
     - 357.0 ps
     - 300.5 ps
   * - ``clk`` to the top's 11,954 registers, mean and range (flat)
     - 490.4 ps (477.5 to 504.7)
     -
     - 318.9 ps (310.5 to 331.0)
   * - ``axi_clk`` to the top's 105 registers, mean (flat)
     - 497.2 ps
     -
     - 324.9 ps
   * - ``clk`` to the four slice clock pins (flat)
     - 196.6 to 205.1 ps
     -
     - 127.7 to 135.9 ps
   * - ``clk`` to the 47,184 slice registers, mean and range (flat)
     - 445.8 ps (430.7 to 464.3)
     -
     - 298.5 ps (282.7 to 318.5)
