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
the netlist, the parasitics, the constraints of each mode and the list of
spare cells. The top's views are those of the released top. Its GDS holds the
slices, and its netlist instantiates ``rpk_slice``, whose netlist comes with
the slice's views. The LEF, the constraints of each mode, the scan chain maps,
the spare cell lists and the slice budgets are committed with the project (the
Liberty views are not, at 6.8 to 12.8 MB each, and the manifest holds their
checksums). Sign-off's rebuilt check found the slice's 6 committed views (the
LEF, the constraints of the three modes, the chain map and the spare list)
equal to a fresh ``make handoff`` in the slice's whole run with ``--record``.
The top's views and the slice budgets are compared in the top's whole runs.

This note describes release 1.2 on the layouts built on 2026-12-24 from the
design files of commit d862b01; later commits changed only documents, views and
run records. Every figure below is of these layouts, or of the views built from
them (commit 05e74d8), unless it names another run. Release 1.2 gives both
levels clusters of spare cells and decap, and puts a layout revision in bits
7:0 of ``ID`` on pairs of tie cells, so that a metal-only change can set it.
The base layers are built with revision 0x01 (``ID`` 0x52504B01), and the
released top is the base top with the revision set to 0x02 by a metal-only ECO
(``ID`` 0x52504B02). The slices are the same in both, with the same GDS. The
RTL changes by the revision (commit 890a3af) and by three mends in the
directory and the warp scheduler port (commit d9f30ee), and the ports, the
block's budgets, the die, the slice's outline and the keep-out stay as in
release 1.1. The west and east pins of the top moved again (Figures of the
top). The top clocks each slice at a set time against its own registers
(Clocks, and Budgets).

The hand-off budgets of the slices are counted from the slice pin's clock as a
flat timer takes it. Every margin is positive, and flat timing across both
levels passes in every mode (Budgets below). The slice's whole run with
``--record`` ended in SIGNOFF PASS with 30 checks, and the whole runs of the
base top and of the released top, on the same slice report, with 30 and 32
checks (runs, *Slice clock set against the top's registers: budgets kept*,
Whole runs). The released top's run compared its committed views with a fresh
``make handoff`` (rebuilt check) and its layout with the base's (frozen check).
The project's target check fails on 20 spare clusters at the channel ends, and
no release run was made. The open items are listed at the end.

Figures that depend on the top's layout (its die, pin positions and clock
arrival) stand together in the last section. Every other figure names its run
where it is given.

Pins
----

The processing-block ports lie on the north edge (PB0 and PB1) and the south
edge (PB2 and PB3), each over the slice that serves it. The warp scheduler port
is on the east edge, and AXI4-Lite, clocks, resets and test on the west edge.
The counts are those of the released top's LEF.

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
     - M4 (26), M6 (14)
     - 40
   * - West
     - ``s_axi_*``
     - M4 (64), M6 (48)
     - 112
   * - West
     - ``scan_in[39:0]``, ``scan_out[39:0]``, ``scan_en``
     - M4 (48), M6 (33)
     - 81
   * - West
     - ``axi_clk``, ``rst_n``, ``test_clk``, ``test_mode``
     - M4
     - 4
   * - West
     - ``clk``, ``axi_rst_n``
     - M6
     - 2
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - 36 (``VDD``) and 37 (``VSS``) straps

Each processing-block pin stands on M5 at the die edge, on the free track
nearest its slice pin. A buffer of the top (``BUFx2`` to ``BUFx6f``) in the
band of rows between the die edge and the slice (4.05 um deep) drives the pin
or is driven by it, so the wire runs straight across the band. The ready and
valid outputs also pass a gate of the top that closes them in reset, and lie
among the other pins of their block. Every other port has a buffer of the top
at its pin, except ``clk`` and ``axi_clk``, which go straight to the clock
muxes. That makes 5,153 port buffers, 4,916 of them in the two bands (the
released top's DEF). The bit order along each edge is in the LEF.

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
delay of a macro pin from its view balances the pin correctly. The top's
tree takes the slices' clock pins with the delay of the slice's view, and
then sets each pin's own driver so that the slice's reference register is
clocked 12.5 ps after the top's reference register at SS (Budgets). Flat
timing across both levels meets in every mode. The insertion delays
and the arrival at the slices' clock pins, behind which sit the registers of
the processing-block ports, are in the figures of the top at the end. The
delay can shrink from SS to FF by another factor inside the block than in the
parent's tree, so hold on the processing-block ports must be checked at FF
with the block's FF view.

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
It has its own buffer tree at each level, with 687 buffers and inverters in 16
levels in the top and 656 in 25 levels in the slice (clock tree reports of each
level's flow, after the shift mode's repair). In ``func`` and ``mbist`` it
must be held at 0, which is how those modes are timed.

Scan chains
-----------

Scan is full scan with 40 chains from ``scan_in[39:0]`` to ``scan_out[39:0]``.
Chains 8s to 8s+7 run through slice ``s`` and chains 32 to 39 stay at the top.
The slice chains hold 1,471 to 1,475 flops and the top chains 1,506 to 1,507,
and all 40 shift in a simulation of the routed netlists (scan check on the
released top and on the base top, each with its slice). Chain 32 starts with
the 103 flops on the AXI4-Lite clock, followed by a lockup latch that is open
while ``test_clk`` is low and then by core flops. Five flops of the design are
on no chain, the four of the two reset synchronizers and the gate flop of the
warp scheduler port (``u_ws_gate``), which ``rst_n`` clears asynchronously. The
spare flops (218 in the top and 70 in each slice) are on no chain either, since
they are placed after the chains are stitched.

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

The MBIST check of the routed netlists (the released top and the base top,
each with four copies of its slice) runs the test three times through
AXI4-Lite: with no fault, with a fault planted in one bank of each slice, and
with faults in three key queues and one more bank. Each run reports every
macro as expected, and traffic after the test delivers all 3,760 records
correctly. The check also reads ``ID`` with the revision of the netlist under
test (0x52504B02 and 0x52504B01). It passes without delays and with the delays
of SS and FF, and its bad case fails as it must.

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
own drop up to the M9 straps comes on top of the 3% and belongs to the parent's
budget. The slice drops 0.34% on VDD and 0.36% on VSS (sign-off's ir check in
the slice's whole run with ``--record``). The top drops 1.21% on VDD and 1.37%
on VSS with each slice counted at its run's 43.82 mW, so the block drops 1.55%
and 1.73% in total (sign-off's ir check in the released top's whole run with
``--record``, and ``check-targets``). The block takes 250.3 mW at TT on the
workload (sign-off's power check in the released top's whole run).

Power and IR drop rest on estimates for the macros: 1.5 mW for each bank and
2.5 mW for each key queue, 58 mW for the 36 macros. The kit's views of these
macros carry a placeholder clock energy (about 6.5 mW a bank and 3.2 mW a
queue at 1.2 GHz), which the flow removes from its copies of the views. On
the ``workload`` bench run at TT, sign-off reads 43.82 mW for a slice, 12.1 mW
of it in its banks (sign-off's power check in the slice's whole run). The
block's power, with each slice at that figure, comes with the top's whole
runs. The activity comes from a run without cell delays,
so glitch power is left out, and all these power figures are estimates.

Keep-out and layers
-------------------

A 24 x 24 um keep-out for the process monitor sits off centre in the east arm
of the spine. It holds no cells and no rows, and no wire of the block on M1 to
M7. Only the M8 and M9 supply straps cross it. Its position is in the figures
of the top at the end. The released top's DEF holds a placement blockage and
blockages on M1 to M7 over it. The project's target check, which looks for
cells and signal wires inside, found none in the released top
(``check-targets``).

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

Both levels meet timing with these budgets in every mode. The routed top, the
base and the released alike, has +23.4 ps of setup slack at SS and +11.0 ps of
hold slack at FF in ``func`` and ``mbist``, and +340.8 ps and +11.0 ps in
``shift``. The slice has +27.4 ps and +8.1 ps (routed timing of each level's
flow). Sign-off's slack check reads +31.5 ps and +7.7 ps at the slice at its
own extraction (the slice's whole run), and +29.6 ps and +10.5 ps at both
tops (their whole runs). Flat timing across both levels passes in every mode
at SS and FF, with +23.4 ps of setup and +8.1 ps of hold (``make
flat-timing``, with either top).

Slice budgets
~~~~~~~~~~~~~

Each slice is signed off against its own budgets (*Maconel-RPK
specification*, Budgets), and the top's layout stages time each slice by a
view of the slice's abstract whose every port arc is at least as strict as the
budget. ``make handoff`` measures what the routed top gives each of the four
slices (``views/rpk_slice/budgets/margins.txt``, with one SDC of budgets a
slice and mode beside it), maximum delays at SS and minimum delays at FF,
given from the clock arrival at the slice's reference register. Since release
1.2 the script (``scripts/handoff/budgets.py``) takes the slice pin's clock as
a flat timer takes it for the slice's registers, the late arrival for output
maximum and input minimum delays and the early one otherwise (*Release 1.1
budgets*, The pin's spread in the budgets, and repair after hold). The margins
of release 1.1 credited the pin's spread where no timer does, so the two
releases cannot be compared line by line. The table gives the worst port of
each group over the four slices in ``func``. ``mbist`` is the same, and
``shift`` differs by 1.0 ps at most but in the test group (hand-off budgets of
the views of 05e74d8).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group
     - Own max
     - Given max
     - Margin
     - Own min
     - Given min
     - Margin
   * - ``pb`` inputs
     - 370 ps
     - 367.3 ps
     - 2.7 ps
     - -25 ps
     - -21.8 ps
     - 3.2 ps
   * - ``pb`` outputs
     - 390 ps
     - 388.9 ps
     - 1.1 ps
     - 0
     - 25.6 ps
     - 25.6 ps
   * - Spine inputs
     - 470 ps
     - 399.3 ps
     - 70.7 ps
     - 0
     - 12.1 ps
     - 12.1 ps
   * - Spine outputs
     - 575 ps
     - 573.9 ps
     - 1.1 ps
     - 0
     - 30.5 ps
     - 30.5 ps
   * - ``tk_*``
     - 600 ps
     - 507.8 ps
     - 92.2 ps
     - 0
     - 31.2 ps
     - 31.2 ps
   * - Test inputs (``func``)
     - 450 ps
     - 387.4 ps
     - 62.6 ps
     - 0
     - 33.9 ps
     - 33.9 ps
   * - Test outputs (``func``)
     - 450 ps
     - 408.4 ps
     - 41.6 ps
     - 0
     - 84.5 ps
     - 84.5 ps
   * - Scan inputs (``shift``)
     - 5.25 ns
     - 4.821 ns (``scan_en``)
     - 429.3 ps
     - 0
     - 33.8 ps
     - 33.8 ps
   * - Scan outputs (``shift``)
     - 4.25 ns
     - 4.209 ns
     - 41.1 ps
     - 0
     - 84.3 ps
     - 84.3 ps

Every margin is positive. The narrowest are the ``pb`` outputs (1.1 ps,
``u_slice2/out_valid``; 0.5 ps in ``shift``), the spine outputs (1.1 ps,
``u_slice1/s2o_data[101]``) and the ``pb`` inputs (2.7 ps setup on
``u_slice2/in_data[18]``, 1.7 ps in ``shift``, and 3.2 ps hold). The top
clocks each slice's reference register 12.5 ps after its own reference
register at SS (specification, Clocks and modes), which sets the split
between the ``pb`` inputs and outputs; a top that clocks the slices
otherwise moves it. ``make check-budgets`` fails when a margin of the
committed budgets falls below 0, or below the floor that an open item in
``signoff/pending`` gives it; no item gives one now. Flat timing passes in
every mode. A team that replaces the top, or reuses the slice elsewhere,
should keep to the slice's own budgets.

The IR share and the power are given above and the die size at the end. The
block repacks one warp every four core cycles with every egress port always
ready (``workload`` bench run on the RTL of a61a03e).

Spare cells and ECO
-------------------

Release 1.2 is built in two steps. The base layers are the top as the flow
builds it, synthesized with layout revision 0x01, so that ``ID`` reads
0x52504B01 (``make top-routed``, in ``build/top``). The released top is the
base's final database with the revision set to 0x02 by a metal-only ECO, so
that ``ID`` reads 0x52504B02 (``make top-eco``, in ``build/top_eco``). The
slices are the same in both, with the same GDS. Both steps start from
committed files, so a clean checkout builds the two tops with ``make
top-routed top-eco``.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only changes
(*Maconel-RPK specification*, Floorplan). A cluster holds two each of
``INVx1``, ``BUFx2``, ``NAND2x1`` and ``NOR2x1``, one each of ``AOI22x1``,
``OAI22x1``, ``XOR2x1`` and ``DFFASRHQNx1``, and its own ``TIEHIx1`` and
``TIELOx1``, all RVT, 14 cells named ``spare_c<N>_<kind>_<k>``. Every input is
tied to the cluster's tie cells, the flop's clock low and its set and reset
inactive, and the outputs are open. The placement stage of each level adds the
clusters after global placement and after the scan chains are stitched, on a
staggered lattice, and gives row ends and holes that the lattice leaves out a
cluster of their own. The figures come from the spare reports of each level's
flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Slice
     - Top
   * - Clusters (on the lattice, added)
     - 70 (49, 21)
     - 218 (142, 76)
   * - Spare cells (flops among them)
     - 980 (70)
     - 3,052 (218)
   * - Spare area, share of the core
     - 106.1 um2, 0.66%
     - 330.6 um2, 0.29%
   * - Lattice rows apart, clusters apart along a row
     - 14.58 um, 28.15 um
     - 14.92 um, 29.39 um
   * - Farthest row point from a cluster's centre, outside the channels
     - 14.7 um
     - 15.0 um
   * - Cells of a cluster from its centre
     - up to 3.2 um
     - up to 4.6 um

The channels between the slices take no cluster, and their rows lie up to
46.9 um from the nearest one (2,988 row points in the top's report). The reach
of 20 um is therefore met outside the channels only, and the target check
(``scripts/targets/spare_reach.py``) judges it there and reports the channel
rows as open.

The spare cell lists ``views/rpk_slice/rpk_slice_spares.txt`` and
``views/rpk_top/rpk_top_spares.txt`` are written from each level's final DEF,
one cell a line with its instance, master, cluster, placement origin in um and
orientation. The slice's list holds its 980 spares in the slice's own
coordinates, and the top's list the top's 3,052, without those of the slices.

Decap goes in before the detailed route, into the gaps that the cells leave.
The slice holds 18,229 decap cells (2,479.5 um2) and the top 88,849
(19,225.0 um2) (finish reports of each level's flow).

The revision ECO
~~~~~~~~~~~~~~~~

Each bit of the revision has a tie-high and a tie-low cell
(``u_revision.g_bit[i].u_high`` and ``.u_low``), which stand side by side,
0.16 um apart in one row for bits 0, 1, 2, 4 and 6 and 0.38 to 0.65 um apart
in adjacent rows for bits 3, 5 and 7 (spare report of the top's flow). Only
one of them drives the bit's net into the ``ID`` read logic. Both
cells and the net are dont_touch. For every bit whose value changes, the ECO
lifts dont_touch from the pair and the net, moves the net to the pin of the
other cell, destroys its wires and routes it again incrementally, then sets
dont_touch again. It adds, removes, moves or resizes no cell and keeps the
fill. It writes its own database, DEF, netlist, parasitics, GDS, routed timing
reports and the constraints of each mode into ``build/top_eco``, and
synthesizes the release RTL into ``build/top_eco/synth.v`` for equivalence.
``ECO_REVISION=8'hNN`` sets another revision. On the base top it rerouted two
nets::

    bit 0: 1 to 0, net _07866_ from u_revision.g_bit[0].u_high/H to u_revision.g_bit[0].u_low/L
    bit 1: 0 to 1, net _07738_ from u_revision.g_bit[1].u_low/L to u_revision.g_bit[1].u_high/H
    revision 0x01 to 0x02, 2 nets rerouted

The released top keeps the base's 51,055 fillers and 88,849 decaps, the router
left no marker, and the routed timing of every mode and corner equals the
base's (``func`` setup +23.4 ps at SS and hold +11.0 ps at FF, ``shift`` +340.8
ps and +11.0 ps).

The released top's sign-off configuration compares its layout with the base's
routed DEF in the frozen check. The check holds the base layers (every cell
and filler in its place), the placement, the clock tree, the ports, the pin
shapes and order, the outline, and the layers above the top's routing layers
(V7, M8, V8 and M9) to the base. Wires on M1 to M7 and the vias V1 to V6 may
change, since the rerouted nets and the neighbours that the router moves for
them lie there. A fault of that configuration (``eco_moved_cell``) runs the
ECO with one base cell moved by one site (``make top-eco-moved
ECO_MOVE=INSTANCE``, with ``u_revision.g_bit[0].u_high``), and the frozen check
must fail on it.

Timing ECO
~~~~~~~~~~

The flow also ends the routing of each level with a timing ECO (stages
``5_3_eco`` of the slice and ``7_3_eco`` of the top). It times ``func``, setup
at SS and hold at FF, then ``shift``, on extracted parasitics. The top's stage
times the slices by their budget views, as its layout stages do (commit
ab282a4). Where nothing misses it writes the database unchanged. Otherwise it
repairs without a new placement: the unchanged cells stay locked, decap cells
that legalization has to move for a new cell are removed, and only the touched
nets are routed again. ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` (ps) raise
what counts as a miss. Nothing missed at either level, and each stage wrote
its database unchanged. The top's stage read +0.8 ps of setup at SS and
+2.3 ps of hold at FF in ``func`` in the budget views, and +340.8 ps and
+6.4 ps in ``shift`` (``eco_timing.txt`` in each level's reports). The
top's routed timing in the budget views ends at +0.6 ps and +3.1 ps in
``func`` (``timing_budget_func.txt``).

``make eco-timing-demo`` runs the stage on a copy of the routed slice asking
for 9 ps of hold slack at FF. On the slice of commit b8dd355, where 18
endpoints missed that, it inserted 950 hold buffers and resized 17 cells,
routed them with no marker, and took hold from 6.4 to 9.6 ps and setup at SS
from 23.5 to 22.9 ps. It was not run on the layouts of this note.

Known limits and open items
---------------------------

The whole runs of both levels pass. ``signoff/pending`` lists two misses of
the project's own targets, the spare placement and the spare reach, and these
items stay open or weak on the layouts of this note.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - Figure
     - Run
   * - Spare reach in the channels
     - The channel rows lie up to 44.5 um from a cluster (52,733 sites beyond
       20 um), against at most 17.9 um elsewhere, and the target check
       reports them as open
     - the spare check of ``check-targets``
   * - The top's spare clusters at the channel ends
     - 20 of 218 reach 0.27 to 0.86 um into a channel after legalization,
       and the target check fails on them
     - the spare check of ``check-targets``, and the committed spare list
   * - West and east pin positions
     - Placed from the netlist at each layout, they moved again from release
       1.1 to 1.2 (the figures below), while the north and south pins and the
       slices stayed
     - the top's LEF
   * - Surviving mutants
     - ``tk_slot`` in an idle cycle at the slice, kept as it is. ``COMPLETED``
       bit 20 at the top is caught by the extra bench ``rpk_count_tb``, which
       sign-off leaves out at a release, where it counts as a survivor again
       (*Maconel-RPK specification*, Verification)
     - the mutant checks of the slice's and the base top's whole runs (the top
       30 of 30 with the extra bench)

Besides these, the block has known limits:

* The memories are the kit's example macros, with a typical Liberty view only
  (timed with a 10% derate) and behavioural models. Timing into and out of
  them, MBIST results, power and IR drop rest on these models. They ship no
  layout, so the 36 memory cells of the GDS are empty.
* The MBIST simulation with delays carries no OCV and no clock uncertainty,
  and the memories have one typical delay at both corners.
* The crossing from ``rst_n`` to ``u_ws_gate`` is listed as a crossing of
  another scheme, with its reason. Sign-off prints it as listed and does not
  verify it, and the bench's ``core_reset`` and ``mbist_traffic`` runs test
  the assertion and the opening.
* The kit has no antenna rules, so antennas are not checked.
* ``pbN_in_ready`` is decided a beat ahead and can drop for beat 15 of a warp
  when no warp slot is free. The source must then hold beat 15 and send it
  later (*Maconel-RPK interface*, Ingress).
* ``axi_clk`` must keep its phase to ``clk``, and ``test_mode`` must not
  change while a clock runs.

Figures of the top
------------------

These figures belong to the released top and its slices. Positions are in um
from the lower left corner of the die, in the orientation of the LEF, and give
the centres of the pins (the LEF, and the DEF for the slices and the keep-out).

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
     - y 97.744 to 105.102
   * - West pins, ``scan_in`` and ``scan_out``
     - Chains 0 to 15 at y 186.064 to 187.758, chains 16 to 31 and
       ``scan_in`` of 32 to 39 at y 95.790 to 98.384, ``scan_out`` of 32 to
       39 at y 131.214 to 144.942
   * - West pins, clocks and resets
     - ``test_clk`` at y 106.158, ``clk`` 106.320, ``axi_clk`` 106.062,
       ``axi_rst_n`` 100.560, ``rst_n`` 100.398
   * - West pins, ``test_mode`` and ``scan_en``
     - y 124.014 and 141.774
   * - M9 straps, ``VSS``
     - 37, centred at x 2.0 + 10.8k (k = 0 to 36)
   * - M9 straps, ``VDD``
     - 36, centred at x 7.4 + 10.8k (k = 0 to 35)
   * - M8 pairs of the bands (0.5 um)
     - ``VSS`` at y 0.4 and 283.1, ``VDD`` at y 1.9 and 281.6
   * - Process monitor keep-out
     - x 365.904 to 389.904, y 129.870 to 153.870

Clock arrival is the late arrival of the rising edge after the clock pin. The
flat figures are over the registers of the top and the clock pins of the
slices, with the 5% late derate (``make clock-report``, with the released top).
The Liberty rows are the clock tree paths that the top's hand-off Liberty views
give for a 20 ps transition at the pin, which is what a tree builder of the
parent reads.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, min and max clock tree path (Liberty)
     - 404.1 to 463.0 ps
     - 315.7 to 368.8 ps
     - 268.0 to 318.7 ps
   * - ``axi_clk``, min and max clock tree path (Liberty)
     - 413.8 to 438.5 ps
     - 321.7 to 341.1 ps
     - 274.4 to 290.7 ps
   * - ``clk`` to the top's 11,956 registers, mean and range (flat)
     - 458.6 ps (444.3 to 473.8)
     -
     - 299.5 ps (291.7 to 311.8)
   * - ``axi_clk`` to the top's 105 registers, mean (flat)
     - 462.2 ps
     -
     - 301.2 ps
   * - ``clk`` to the four slice clock pins (flat)
     - 216.1 to 216.6 ps
     -
     - 140.7 to 143.0 ps
   * - ``clk`` to the slices' 64 bank clock pins, each slice's mean, and
       range (flat)
     - 485.2 to 485.9 ps (475.8 to 490.9)
     -
     - 328.8 to 331.7 ps (321.0 to 335.3)
   * - ``clk`` to the slices' 47,184 registers, mean and range (flat)
     - 464.2 ps (453.5 to 475.8)
     -
     - 311.4 ps (299.2 to 327.5)

Each slice's reference register is clocked 12.7 to 13.3 ps after the top's
reference register at SS, against the 12.5 ps that the top sets (the routed
top's slice clock report, ``slice_clock.txt``). Over all registers, the
slices' are clocked on average 5.5 ps after the top's at SS and 11.9 ps after
them at FF. The clock report leaves out the spare flops, whose clock is tied
low.
