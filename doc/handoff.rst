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
comes with the slice's views. The LEF, the constraints of each mode, the scan
chain maps and the slice budgets are committed with the project (the Liberty
views are not, at 7.0 to 12.9 MB each; the manifest holds their checksums), and
sign-off's rebuilt check found them equal to a fresh ``make handoff`` at both
levels (5 of 5 views at the slice and 18 of 18 at the top, in the release runs
on commit 2ee912b).

This note describes release 1.0: the top of commit 5f8cbb4 with the slice of
commit 0688956, as rebuilt and signed off on commit 2ee912b. From an empty
build folder, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels
byte for byte as the manifest records them, and ``signoff run --release``
ended in SIGNOFF PASS on the slice and then on the top, in every mode. Flat
timing across both levels, equivalence, and the project's scan, four-state,
MBIST and floorplan checks pass on these layouts, and the list of pending
sign-off misses is empty. The open items are listed at the end.

Figures that depend on the top's layout (its die, pin positions and clock
arrival) stand together in the last section. Every other figure names its run
where it is given.

Pins
----

The processing-block ports lie on the north edge (PB0 and PB1) and the south
edge (PB2 and PB3), each over the slice that serves it. The warp scheduler port
is on the east edge, and AXI4-Lite, clocks, resets and test on the west edge.
The counts are those of the routed top of commit 5f8cbb4.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Layer
     - Pins
   * - North
     - ``pb0_*``, ``pb1_*``
     - M5
     - 2,458
   * - South
     - ``pb2_*``, ``pb3_*``
     - M5
     - 2,458
   * - East
     - ``ws_*``
     - M4 (27), M6 (13)
     - 40
   * - West
     - ``s_axi_*``
     - M4 (64), M6 (48)
     - 112
   * - West
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``
     - M4 (45), M6 (36)
     - 81
   * - West
     - ``clk``, ``axi_rst_n``, ``test_mode``
     - M4
     - 3
   * - West
     - ``axi_clk``, ``test_clk``, ``rst_n``
     - M6
     - 3
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - 36 (``VDD``) and 37 (``VSS``) straps

Each processing-block pin stands on M5 at the die edge, on the free track
nearest its slice pin. A ``BUFx2`` of the top in the band of rows between the
die edge and the slice (4.05 um deep) drives the pin or is driven by it, so
the wire runs straight across the band. The ready and valid outputs also pass
a gate of the top that closes them in reset, and lie among the other pins of
their block. Every other port has a buffer of the top at its pin, except
``clk`` and ``axi_clk``, which go straight to the clock muxes. That makes 5,153
port buffers, 4,908 of them in the two bands. The bit order along each edge is
in the LEF.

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
with the slices. The top's tree clocks the slices' registers together with its
own, on average 6.0 ps later at SS and 11.6 ps later at FF, so the budgets hold
in the top's own timing and in flat timing alike. The insertion delays and the
arrival at the slice registers, which sit behind the processing-block ports,
are in the figures of the top at the end. The delay can shrink from SS to FF
by another factor inside the block than in the parent's tree, so hold on the
processing-block ports must be checked at FF with the block's FF view.

Resets
------

``rst_n`` resets the core side and ``axi_rst_n`` the AXI4-Lite side. Both are
active low, asserted asynchronously and released synchronously. Each must stay
low for at least four cycles of its own clock, with that clock running. From
the moment a pin falls, every ready and valid output of its domain is low:
``pbN_in_ready``, ``pbN_out_valid`` and the ``ws_`` ready and valid outputs for
``rst_n``, and the ``s_axi_`` ready and valid outputs for ``axi_rst_n``. The
``ws_`` outputs are closed by a flop of their own beside the east pins
(``u_ws_gate``), which ``rst_n`` clears at once. After the pin rises, a
synchronizer of two flops and two more plain flops pass the release, and the
top's registers run from the fifth edge. The slices follow one edge later. The
first transfer can be accepted on the edge at which a ready output is first
high again.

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
It has its own buffer tree at each level, with 657 buffers and inverters in 14
levels in the top of commit 5f8cbb4 and 684 in 22 levels in the slice of
commit 0688956 (clock tree reports of each level's flow). In ``func`` and
``mbist`` it must be held at 0, which is how those modes are timed.

Scan chains
-----------

Scan is full scan with 40 chains from ``scan_in[39:0]`` to ``scan_out[39:0]``.
Chains 8s to 8s+7 run through slice ``s`` and chains 32 to 39 stay at the top.
The slice chains hold 1,471 to 1,475 flops and the top chains 1,506 to 1,507,
and all 40 shift in a simulation of the routed netlists (scan check on the top
of commit 5f8cbb4 with the slice of commit 0688956). Chain 32 starts with the
103 flops on the AXI4-Lite clock, followed by a lockup latch that is open
while ``test_clk`` is low and then by core flops. Five flops are on no chain,
the four of the two reset synchronizers and the gate flop of the warp
scheduler port (``u_ws_gate``), which ``rst_n`` clears asynchronously.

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

The MBIST check of the routed netlists (the top of commit 5f8cbb4 with four
copies of the slice of commit 0688956) runs the test three times through
AXI4-Lite: with no fault, with a fault planted in one bank of each slice, and
with faults in three key queues and one more bank. Each run reports every
macro as expected, and traffic after the test delivers all 3,760 records
correctly.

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
running the full height of the die, one of each supply every 10.8 um and the
two supplies 5.4 um apart. The parent connects to these straps. Their
positions are in the figures of the top at the end.

Below the M9 straps, M8 straps of 1.6 um stand every 5.4 um for each supply,
2.7 um apart. In the spine the rails reach them through M5 straps of 0.12 um,
also every 5.4 um for each supply. Each slice joins them through its own M5
straps (0.12 um, every 5.4 um, with an extra pair at each rail end beside the
bank halos), which are the slice's supply pins, 44 pin shapes for each
supply. Each band of port buffer rows has an M8 pair of its own, 0.5 um wide,
with VSS nearer the die edge. The derivation is in *Maconel-RPK
specification*, Layers and power.

The static IR drop is limited to 3% per rail for the block as a whole, split
into 1.0% for a slice and 2.0% for the top, because the two levels' drops add.
Both levels were analysed with ideal supplies at their pins, so the parent's
own drop up to the M9 straps comes on top of the 3% and belongs to the
parent's budget. The slice drops 0.31% on VDD and 0.35% on VSS (sign-off ir
check on the slice layout of 0688956). The top's drop on its present grid has
not been measured with the slices' current, as explained under the open items.

Power and IR drop rest on estimates for the macros: 1.5 mW for each bank and
2.5 mW for each key queue, 58 mW for the 36 macros. The kit's views of these
macros carry a placeholder clock energy (about 6.5 mW a bank and 3.2 mW a
queue at 1.2 GHz), which the flow removes from its copies of the views. On
the ``workload`` bench run at TT, sign-off reads 43.8 mW for a slice, 12.1 mW
of it in its banks (whole sign-off of the slice of 4cf1e73). With each slice
at that figure it reads 249.2 mW for the block, of which 74.1 mW are the top's
own cells and queues and 10.0 mW the queues alone (sign-off power check on the
top of 69b1a1e). The power check has not run on the layouts of 5f8cbb4 and
0688956. The activity comes from a run without cell delays, so glitch power is
left out, and all these power figures are estimates.

Keep-out and layers
-------------------

A 24 x 24 um keep-out for the process monitor sits off centre in the east arm
of the spine. It holds no cells and no rows, and no wire of the block on M1 to
M7. Only the M8 and M9 supply straps cross it. Its position is in the figures
of the top at the end, and the routed top has no cell and no signal wire
inside it (the project's target check on the routed top of 5f8cbb4).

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
commit 5f8cbb4 has +38.5 ps of setup slack at SS and +9.0 ps of hold slack at
FF in ``func`` and ``mbist``, and +9.5 ps of hold at FF in ``shift``. The slice
of commit 0688956 has +31.4 ps and +6.3 ps (routed timing of each level's
flow). Flat timing across both levels passes in every mode at SS and FF, with
+31.4 ps of setup and +6.3 ps of hold, both on paths inside a slice (flat
timing on the layouts of 5f8cbb4 and 0688956). Inside the block the top takes
more than its share of some slice port budgets, and the slice's own slack
covers the excess, as listed below.

The IR share and the power are given above and the die size at the end. The
block repacks one warp every four core cycles with every egress port always
ready (``workload`` bench run on the RTL of a61a03e).

Known limits and open items
---------------------------

The list of pending sign-off misses is empty, and both release runs pass.
These items stay open or weak on the layouts of this note.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Figure
     - Run
   * - The top's static IR drop with the slices' current
     - VDD 1.19% and VSS 1.35% against 2.0%, with each slice counted at its
       run's 43.25 mW
     - sign-off's ir check in the top's whole runs on the layouts of 2298b3e
       (with ``--record``) and of 2ee912b (with ``--release``)
   * - The top's share of the slice port budgets
     - Processing-block inputs take up to 67.2 ps of their 50 ps
       (``u_slice1/in_data[481]``). Spine inputs and outputs run 5.2 ps and
       9.5 ps over, and ``scan_en`` 684 ps over in ``shift``. Flat timing
       passes with these paths
     - hand-off slice budgets of 5f8cbb4
   * - Power
     - 246.2 mW at TT on the workload, with each slice counted at its run's
       43.25 mW
     - sign-off's power check in the top's whole run with ``--record`` on
       the layouts of 2298b3e
   * - Surviving mutants
     - Two, kept as they are (*Maconel-RPK specification*, Verification)
     - mutant runs of 84df611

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

These figures belong to the routed top of commit 5f8cbb4 with the slice of
commit 0688956. Positions are in um from the lower left corner of the die, in
the orientation of the LEF, and give the centres of the pins (the LEF and the
routed layout).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 396.768 x 283.500 um
   * - Slices, lower left corners (each 185.160 x 89.688 um)
     - ``u_slice0`` (R0) at 7.236, 189.762, ``u_slice1`` (MY) at 204.372,
       189.762, ``u_slice2`` (MX) at 7.236, 4.050, ``u_slice3`` (R180) at
       204.372, 4.050
   * - North pins of PB0 and PB1 (M5)
     - x 9.312 to 190.320 and 206.448 to 387.456
   * - South pins of PB2 and PB3 (M5)
     - x 9.360 to 190.464 and 206.496 to 387.552
   * - East pins, ``ws_*``
     - y 95.790 to 187.758
   * - West pins, ``s_axi_*``
     - y 97.616 to 104.912
   * - West pins, ``scan_in`` and ``scan_out``
     - Chains 0 to 15 at y 186.064 to 187.758, chains 16 to 31 and
       ``scan_in`` of 32 to 39 at y 95.790 to 98.000, ``scan_out`` of 32 to
       39 at y 132.176 to 145.902
   * - West pins, clocks and resets
     - ``test_clk`` at y 121.168, ``clk`` 121.230, ``axi_clk`` 121.296,
       ``axi_rst_n`` 169.902, ``rst_n`` 175.440
   * - West pins, ``test_mode`` and ``scan_en``
     - y 119.214 and 119.248
   * - M9 straps, ``VSS``
     - 37, centred at x 2.0 + 10.8k (k = 0 to 36)
   * - M9 straps, ``VDD``
     - 36, centred at x 7.4 + 10.8k (k = 0 to 35)
   * - M8 pairs of the bands (0.5 um)
     - ``VSS`` at y 0.4 and 283.1, ``VDD`` at y 1.9 and 281.6
   * - Process monitor keep-out
     - x 365.904 to 389.904, y 129.870 to 153.870

Clock arrival is the late arrival of the rising edge after the clock pin. The
flat figures are over all registers, with the 5% late derate (``make
clock-report`` on the layouts of 5f8cbb4 and 0688956). The Liberty rows are
the clock tree paths that the top's hand-off Liberty views give for a 20 ps
transition at the pin, which is what a tree builder of the parent reads.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, min and max clock tree path (Liberty)
     - 400.2 to 461.2 ps
     - 313.3 to 366.6 ps
     - 265.5 to 317.0 ps
   * - ``axi_clk``, min and max clock tree path (Liberty)
     - 401.4 to 434.2 ps
     - 311.9 to 337.8 ps
     - 265.6 to 287.7 ps
   * - ``clk`` to the top's 11,955 registers, mean and range (flat)
     - 457.9 ps (447.3 to 473.3)
     -
     - 297.8 ps (289.4 to 309.3)
   * - ``axi_clk`` to the top's 105 registers, mean (flat)
     - 453.4 ps
     -
     - 295.8 ps
   * - ``clk`` to the four slice clock pins (flat)
     - 198.9 to 207.1 ps
     -
     - 128.9 to 136.9 ps
   * - ``clk`` to the 47,184 slice registers, mean and range (flat)
     - 463.9 ps (445.5 to 480.7)
     -
     - 309.4 ps (294.5 to 323.5)
   * - Slice registers after the top's, mean (flat)
     - 6.0 ps
     -
     - 11.6 ps
