Maconel-RPK release notes
=========================

Release 1.2
-----------

Release 1.2 builds base layers that can take a metal-only change, and makes
one. Both levels get spare cell clusters and decap, bits 7:0 of ``ID`` become
a layout revision on kept tie cells, and the flow ends in a scripted ECO
stage. The base layers are built with revision 0x01. The released top is the
base top with revision 0x02, set by a metal-only ECO, so that ``ID`` reads
0x52504B02; the slices are the same in both, with the same GDS. The design
files are those of commit d862b01, and the runs are recorded in the runs
folder (*Release 1.2 base layers and revision*, *Idle count, MBIST handshakes
and slice scan ends: new layouts*, and *Slice clock set against the top's
registers: budgets kept*). The release run from a clean
clone has not been made yet, so this section describes a recorded build and
not a signed-off release.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

* ``rpk_revision`` drives ``ID`` bits 7:0 from a tie-high and a tie-low cell
  for each bit, chosen by ``LAYOUT_REVISION`` (default 0x02); synthesis and
  layout keep both cells and the bit's net (890a3af).
* Three RTL mends (d9f30ee). Each open directory entry counts the cycles since
  its last join and compares them with the present ``IDLE_LIMIT`` in every
  cycle, so a new limit acts on entries that are already open. A report taken
  on ``ws_done`` on the edge at which MBIST clears the datapath is counted in
  ``COMPLETED``. ``ws_drop_valid`` falls only when taken or by a core reset,
  so a drop offered when MBIST starts stays offered. The bench's
  ``directory``, ``mbist`` and ``mbist_traffic`` runs check each of them.
* Spare clusters of 14 cells (two each of INV, BUF, NAND2 and NOR2, one each
  of AOI22, OAI22, XOR2, a flop with asynchronous set and reset, TIEHI and
  TIELO) on a staggered lattice: 70 in each slice and 218 at the top, none on
  a scan chain (*Maconel-RPK specification*, Floorplan).
* Decap before the detailed route in every gap of four sites or more, 18,229
  cells in a slice and 88,849 at the top, with fillers in the rest.
* The slice's scan chains start and end at the east end of their band, by the
  scan pins, and the top's SDC gives the reason of the reset pins' exceptions
  for ``u_ws_gate`` and the output gates.
* A timing ECO stage ends the routing of each level, and ``make top-eco``
  sets the revision of the base top by moving the bits' nets between the
  cells of each pair.
* The top repairs hold ahead of setup at global route, and repairs setup
  again after hold on the placement estimate.
* The top clocks each slice at a set time against its own registers: each
  slice clock pin has a driver of its own, with buffer stages ahead of it
  where needed, sized in the clock tree stage and again on the routed top
  (stage ``7_3_clock``), so that the slice's reference register lies 12.5 ps
  after the top's reference register at SS (12.7 to 13.3 ps as routed). Every
  budget that the top gives a slice is then met. ``make check-budgets`` fails
  when a hand-off budget margin falls below 0, or below the floor that an open
  item in ``signoff/pending`` gives it (e35db7b, 4080b5c).
* ``budgets.py`` counts from the slice pin's late clock where a flat timer
  does. Release 1.1's margins had been lenient by the pin's spread.
* The bench ``rpk_count_tb`` carries ``COMPLETED`` past bit 20 and counts for
  the mutant and coverage checks, except at a release.

Sign-off
~~~~~~~~

* ``rpk_slice``: SIGNOFF PASS with ``--record``, 30 checks; not applicable:
  frozen, antenna, levels, record.
* ``rpk_top`` (the released top): SIGNOFF PASS with ``--record``, 32 checks,
  the frozen check among them (0 cells added, removed, resized or moved, 2
  nets rerouted, base layers and V7 to M9 unchanged) and the lock (2 of 2);
  not applicable: antenna, record.
* ``rpk_top_base`` (the base top, revision 0x01): SIGNOFF PASS with
  ``--record``, 30 checks; not applicable: frozen, antenna, rebuilt (the base
  is not handed off), record.

Targets
~~~~~~~

======================================  ==========================================
Target                                  Release 1.2
======================================  ==========================================
Slice budgets kept by the top           every group met; narrowest +1.1 ps
                                        (pb outputs, spine outputs)
Core clock 833 ps (1.2 GHz)             sign-off's slack: slice +31.5 / +7.7 ps,
                                        released top +29.6 / +10.5 ps
Flat timing, 3 modes, SS and FF         setup +23.4 ps, hold +8.1 ps
Throughput                              4.000 cycles per warp; slice 16.000
MBIST under 12,000 cycles               2,582 cycles
Top die at most 113,000 um2             112,484 um2, 396.768 x 283.500 um
Slice die at most 16,607 um2            16,607 um2, 185.160 x 89.688 um
Static IR drop, 3% in total             VSS 1.73% (slice 0.36%, top 1.37%)
Power at TT on the workload             250.3 mW
Coverage, at least 90%                  slice 100% / 100%, top 99.4% / 99.5%
Scan                                    40 chains of 1,471 to 1,507 flops
Spare reach, 20 um                      12.9 um (slice), 17.9 um (top) outside
                                        the channels; 44.5 um in them
======================================  ==========================================

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

* No metal-only change was possible in release 1.1. The base layers now hold
  spares, decap and the revision cells, and the revision ECO shows the change.
* The hand-off budgets' double count of the slice clock pin's spread.
* The mutant at bit 20 of ``COMPLETED``, outside a release.

Open and known limits
~~~~~~~~~~~~~~~~~~~~~

* The spare reach in the channels between slices, which take no cluster, and
  20 top clusters at the channel ends that reach in; the target check fails
  on these (``signoff/pending``).
* The release run from a clean clone with the lock beside it.
* The slice's ``tk_slot`` mutant survives, and the ``COMPLETED`` mutant counts
  as a survivor at a release.
* MBIST delays without OCV, the ``rst_n`` to ``u_ws_gate`` crossing taken on
  its reason, and west and east pins that follow the netlist, as in 1.1.

Release 1.1
-----------

Release 1.1 keeps the RTL, the block's port budgets, clocks, uncertainty, OCV,
die, slice outline, channels, keep-out and IR split of release 1.0. It changes
how the budgets inside the block are split and kept, and with them both
layouts: every budget that the top gives a slice now lies inside the slice's
own constraints, in every mode, with maximum delays at SS and minimum delays
at FF (*Maconel-RPK specification*, Budgets; the hand-off notes, Budgets).
Its design files are those of commit ad42a29; the runs are recorded in the
runs folder (*Release 1.1 budgets*, and the release runs in *Release 1.1
runs*).

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

* The slice's budgets, re-split from what the routed top takes: processing-
  block inputs 370 ps with a minimum of -25 ps (were 380 and 0), outputs 390
  ps (380), spine inputs 470 ps (450), spine outputs 575 ps (550), scan
  inputs in ``shift`` 5.25 ns (4.25). The minimum of -25 ps lets the slice
  meet hold on its processing-block inputs itself, so the top no longer pads
  those paths with hold buffers, which had taken them 17.2 ps over.
* The top's placement, clock tree and route stages time each slice by a
  budget view of its abstract, in which every port arc is at least as strict
  as the slice's budget; the top's timing reports and sign-off still read the
  abstracts.
* The hand-off budgets (``margins.txt``) compute minimum delays at FF and
  maximum delays at SS. At FF, release 1.0 showed one more miss: ``pb``
  inputs arrived 5.1 ps before the slice's reference register.
* The slice's outline is fixed in its floorplan script at that of release 1.0,
  where it had been sized from the synthesized area.
* The west and east pins of the top follow its netlist and moved; the north
  and south pins and the slices' positions did not (hand-off notes, Figures
  of the top).

How it was built
~~~~~~~~~~~~~~~~

The split was decided by the runs of *Release 1.1 budgets*. With it, ``make
signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` on commit 3dbf813 rebuilt
both levels, wrote the hand-off, and ran both whole runs with ``--record``:
SIGNOFF PASS on the slice (30 checks) and then on the top (31 checks). Then,
in a fresh clone of commit ad42a29 with an empty build folder::

    make -j 4 signoff-views
    make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

This remade both levels to GDS, ran flat timing and ``make handoff``, then
``signoff run --release`` on the slice and, after its pass, on the top, and
then the target check, the scan simulation of the routed netlists and the
MBIST simulation of the whole routed netlist with and without delays
(*Release 1.1 runs*).

Sign-off
~~~~~~~~

* ``rpk_slice``: 30 checks pass, in 20 minutes at ``-j 14``; not applicable:
  lock, frozen, antenna (the kit has no antenna rules), levels (no hardened
  block inside).
* ``rpk_top``: 31 checks pass, in 75 minutes at ``-j 14``, after the slice's
  run and with its report in place; not applicable: lock, frozen, antenna.

The release clone had no lock folder beside it, so the lock check was not
applicable in the release runs; ``signoff lock`` in that clone afterwards
ended in LOCK PASS, and the whole runs with ``--record`` on 3dbf813 passed
their lock check (2 of 2).

Targets
~~~~~~~

======================================  ==========================================
Target                                  Release 1.1
======================================  ==========================================
Slice budgets kept by the top           no negative margin; least 15.6 ps (max),
                                        28.4 ps (min)
Core clock 833 ps (1.2 GHz)             sign-off's slack: slice +25.0 / +5.4 ps,
                                        top +29.4 / +11.2 ps (setup / hold)
Flat timing, 3 modes, SS and FF         setup +14.2 ps, hold +6.4 ps
Throughput                              4.000 cycles per warp; slice 16.000
MBIST under 12,000 cycles               2,582 cycles
Top die at most 113,000 um2             112,484 um2, 396.768 x 283.500 um
Slice die at most 16,607 um2            16,607 um2, 185.160 x 89.688 um
Static IR drop, 3% in total             VSS 1.71% (slice 0.34%, top 1.37%)
Power at TT on the workload             251.0 mW
Coverage, at least 90%                  slice 100% / 100%, top 99.4% / 99.5%
Scan                                    40 chains of 1,471 to 1,507 flops
======================================  ==========================================

Each figure comes from the release runs of commit ad42a29, where the README's
*Release 1.1* table names the check. Against release 1.0 the sign-off slack
fell at the slice (+37.8 to +25.0 ps, now on a spine input path, whose budget
grew by 20 ps) and at the top (+40.0 to +29.4 ps, on a path inside the
directory), and flat timing's setup slack from +31.4 to +14.2 ps; the block's
power rose by 4.8 mW.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

* The budgets that the top gives each slice, which exceeded the slice's own
  in release 1.0 by 17.2 ps at the processing-block inputs (and by 5.1 ps at
  their FF minimum), 5.2 ps at the spine inputs, 9.5 ps at the spine outputs
  and 684 ps for ``scan_en`` in shift. All lie inside the slice's own now, in
  every mode, at both corners, for all four slices.

Open and known limits
~~~~~~~~~~~~~~~~~~~~~

The list of pending sign-off misses is empty. These stay open or weak in
release 1.1:

* Two mutants survive the bench: the top's ``COMPLETED`` counter bit 20 and
  the slice's ``tk_slot`` in an idle cycle, each with its reason in
  *Maconel-RPK specification*, Verification.
* The delays of the MBIST simulation with delays carry no OCV and no clock
  uncertainty, and the memories have one typical delay at both corners.
* The crossing from ``rst_n`` to ``u_ws_gate`` is listed as scheme other,
  on its reason; sign-off prints it as listed and does not verify it.
* The top's west and east pins are placed from the netlist at each layout and
  moved from release 1.0; the hand-off notes give their positions.
* The top's layout stages end at -12.8 ps in the budget views, on paths from
  or to a die pin, where the views are stricter than the budgets by the slice
  clock's spread at its pin (about 28 ps at SS); the budgets themselves hold
  with at least 15.6 ps.
* The memories are the kit's example macros with a typical Liberty view only
  and behavioural models; their cells in the GDS are empty. The kit has no
  antenna rules, so antennas are not checked.

Release 1.0
-----------

Release 1.0 is the block ``rpk_top`` with four copies of the hardened slice
``rpk_slice``, in ASAP7 for 1.2 GHz. Its design files (RTL, constraints,
layout scripts and sign-off configuration) are those of commit 2ee912b: the
RTL of a61a03e with the warp scheduler port's gate flop of 7912b4c, the slice
layout of 0688956 and the top layout of 5f8cbb4. The tag ``v1.0`` marks the
commit that records the release runs; the commits after 2ee912b change
documents and one make rule (``signoff-views`` also makes the slice's Liberty
views at all corners).

How it was built
~~~~~~~~~~~~~~~~

From an empty build folder and a clean tree at commit 2ee912b, both levels
were rebuilt (``make slice-routed top-routed``, the slice's TT Liberty view,
``make signoff-views``), and then::

    make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

This remade both levels to GDS, ran flat timing and ``make handoff``, then
``signoff run --release`` on the slice and, after its pass, on the top, and
then the target check, the scan simulation of the routed netlists and the
MBIST simulation of the whole routed netlist with and without delays. The
final netlists and GDS are byte for byte those that the committed hand-off
manifest records (slice GDS sha256 0e7c7ea8..., top GDS 2386b7e9...).

The same ``make signoff`` ran again to the end in a fresh clone of 3542f06
with an empty build folder of its own, after ``make signoff-views``; both
whole runs ended in SIGNOFF PASS with the same GDS and figures.

Sign-off
~~~~~~~~

Both whole runs end in SIGNOFF PASS with ``--release``, which allows no open
item and compares the figures with the record (*Release 1.0 runs*, in the
runs folder):

* ``rpk_slice``: 31 checks pass, in 22 minutes at ``-j 14``; not applicable:
  frozen, antenna (the kit has no antenna rules), levels (no hardened block
  inside).
* ``rpk_top``: 32 checks pass, in 70 minutes at ``-j 14``, after the slice's
  run and with its report in place; not applicable: frozen, antenna.

Flat timing across both levels, with each slice's parasitics on its instance,
passes in func, shift and mbist at SS and FF: setup +31.4 ps, hold +6.3 ps.
The MBIST simulation of the whole routed netlist tests all 36 macros through
AXI4-Lite in 2,582 cycles, finds each planted fault at its macro in the slices
and in the key queues, reports all 36 clean in the run with no fault, and
passes traffic after the test; it passes again with delays from the routed
parasitics at SS and FF. The scan simulation shifts through all 40 chains.

Targets
~~~~~~~

======================================  ==========================================
Target                                  Release 1.0
======================================  ==========================================
Core clock 833 ps (1.2 GHz)             sign-off's slack: slice +37.8 / +5.9 ps,
                                        top +40.0 / +9.6 ps (setup / hold)
Flat timing, 3 modes, SS and FF         setup +31.4 ps, hold +6.3 ps
Throughput                              4.000 cycles per warp; slice 16.000
MBIST under 12,000 cycles               2,582 cycles
Top die at most 113,000 um2             112,484 um2, 396.768 x 283.500 um
Slice die at most 16,607 um2            16,607 um2, 185.160 x 89.688 um
Static IR drop, 3% in total             VSS 1.70% (slice 0.35%, top 1.35%)
Power at TT on the workload             246.2 mW
Coverage, at least 90%                  slice 100% / 100%, top 99.4% / 99.5%
Scan                                    40 chains of 1,471 to 1,507 flops
======================================  ==========================================

Each figure comes from the release runs of commit 2ee912b, where the README's
*Release 1.0* table names the check.

Closed in this release
~~~~~~~~~~~~~~~~~~~~~~

* SIGNOFF PASS with ``--release`` at both levels, in every mode.
* Flat timing in func, shift and mbist at SS and FF.
* Rows of port buffers along the north and south die edges, a top buffer on
  every ``pb*`` port, and the die within its 113,000 um2 goal at a ratio of
  1.4 with channels of 11.98 um.
* The ``ws_*`` setup miss, by a gate flop of the port's own by the east pins;
  a reset still closes every ready at once.
* The hold reference of the top's clock tree: both levels' registers are
  clocked together, so the top's own timing and flat timing agree.
* IR margin: every slice rail reaches a strap, and the top's grid was doubled
  (VSS 1.35% against 2.0%).
* The slice's clock-tree leaf search, merged with the shared one.
* The MBIST simulation of the whole routed netlist, with faults in all five
  regions, a clean run and traffic after the test, with and without delays.
* The hand-off views of ``make handoff`` with their manifest, and the
  hand-off notes.

Open and known limits
~~~~~~~~~~~~~~~~~~~~~

The list of pending sign-off misses is empty. These stay open or weak in
release 1.0:

* The budgets that the top gives each slice exceed the slice's own by up to
  17.2 ps at the processing-block inputs, 5.2 ps at the spine inputs, 9.5 ps
  at the spine outputs and 684 ps for ``scan_en`` in shift. Each level's own
  timing and flat timing across both pass with these paths (hand-off slice
  budgets of 5f8cbb4).
* Two mutants survive the bench: the top's ``COMPLETED`` counter bit 20 and
  the slice's ``tk_slot`` in an idle cycle, each with its reason in
  *Maconel-RPK specification*, Verification.
* The delays of the MBIST simulation with delays carry no OCV and no clock
  uncertainty, and the memories have one typical delay at both corners.
* The crossing from ``rst_n`` to ``u_ws_gate`` is listed as scheme other,
  on its reason; sign-off prints it as listed and does not verify it. The
  bench's ``core_reset`` and ``mbist_traffic`` runs test the assertion and
  the opening.
* The memories are the kit's example macros with a typical Liberty view only
  and behavioural models; their cells in the GDS are empty. The kit has no
  antenna rules, so antennas are not checked.
