Design review
=============

Before any design work, the plan of Maconel-RPK was reviewed by readers who had
only the requirements and the plan, and who worked concrete cases through it to
find faults they could show. Each row below is such a case, with the fix that
the specification now carries. Rows 1 to 12 come from the first review and rows
13 to 17 from a second one. Rows 18 to 23 come from reading the sign-off
reports of the first full layout, row 24 from the top's whole run on the
final layout, row 25 from the hand-off budgets of release 1.0, and rows 26 to
29 from the review of release 1.1. Later changes to the architecture get the
same review.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - With the processing blocks in step, one rotation common to all sources
       gave source ``s`` destination ``s`` for each new warp. The stage-2 phase
       pairs ``s`` with ``s`` one cycle in four, so the block repacked a warp in
       16 cycles instead of 4.
     - serious
     - A rotation of destination slices for each source slice, skipping slices
       with no free entry.
     - Run ``workload``, ``cycles_per_warp`` at most 4.0 and
       ``slice_cycles_per_warp`` at most 16.0.
   * - 2
     - The credit rule at the slice boundary was undefined. Taking a credit on
       permission and never returning unused ones starved a destination until
       the block deadlocked. Taking it on use let three sources aim at one free
       buffer entry.
     - serious
     - A credit is taken on permission and returned when the permitted beat
       arrives empty.
     - Run ``backpressure`` and the credit conservation assertion.
   * - 3
     - The credit loop had not been counted. Eight buffer beats could not cover
       the nine-cycle loop and the slice fell short of eight records per cycle,
       while twelve beats pushed the slice past 12,800 flops.
     - serious
     - The loop counted edge by edge at nine cycles, a nine-beat buffer written
       straight from the stage-2 input, and a slice flop budget of about 11,400.
     - Run ``workload``. Flop count of each level at the first synthesis, and
       chain lengths in the floorplan and scan check.
   * - 4
     - With the blocks in step, the four single-port key queues were all written
       on the same four cycles of sixteen and could not be read then. The
       directory got at most 12 key beats in 16 cycles, and the block settled at
       5.3 cycles per warp.
     - serious
     - A four-beat write buffer in flops before each queue with reads first, and
       a directory that takes hits, a warp filling mid-beat and one opening per
       beat without a bubble.
     - Run ``workload`` (four new keys on consecutive beats).
   * - 5
     - A core reset in mid-warp lost a beat while ready was still high, and the
       slice, counting beats, stayed out of step with its processing block for
       good.
     - serious
     - A ``first`` bit on beat 0, ready forced low by the asserted reset, and
       beats dropped after reset until one with ``first``.
     - Run ``core_reset``, with an ingress beat in the first cycle after the
       reset.
   * - 6
     - A core reset freed all 32 directory entries, including landing slots that
       the warp scheduler still counted as lent, so a new warp could overwrite a
       completed one.
     - serious
     - Landing slots are granted by release. After a core reset the block holds
       none, and a release is taken only for a slot that the block does not
       hold.
     - Run ``core_reset``, reset while completed warps hold slots, and no slot
       written before it is released.
   * - 7
     - MBIST could start during traffic. March writes collided with ingress,
       test words left as records or were read as keys, and the tables then
       described banks full of test data.
     - serious
     - While MBIST runs the ingress and ``ws_`` ports are not ready and the
       scheduler and directory are idle. At the end the datapath is cleared as
       by a core reset.
     - Run ``mbist_traffic``.
   * - 8
     - The macro views of the kit carry 1.345 pJ per clock edge, about 6.5 mW per
       bank against the estimate of 1.5 mW. The IR check would see about four
       times the planned macro power and fail the top's 2.0%.
     - serious
     - Power views made at run time without the internal power of the macros,
       and the estimates added per instance through ``macro_mw``.
     - Sign-off power and IR at both levels, with the figures recorded as
       estimates.
   * - 9
     - The stage-2 mux used the live phase while the slices had matched against
       an older one, so beats went to the wrong slice, and any added pipeline
       stage would move the offset again.
     - minor
     - One common depth parameter for the permission logic and the mux, and
       each beat carries its destination slice.
     - Stage-2 routing assertion in all runs.
   * - 10
     - Flat timing of ``shift`` with ``scan_en`` held at 1 passes no clock edge
       through the clock gates, and the gated registers go untimed.
     - minor
     - The flat ``shift`` run holds only ``test_mode``, and its report is
       checked for the gated registers.
     - Flat timing script, ``shift`` mode.
   * - 11
     - With the key queues upright, the first outline gave a die ratio of 1.2 at
       62% slice utilization.
     - minor
     - The slices are reshaped at the same area to about 190 x 93 um.
     - Floorplan check script, die ratio 1.4 within 2%.
   * - 12
     - Run one slice after another, MBIST had room for at most 15 operations
       per address within 12,000 cycles.
     - minor
     - All five controllers run at once, and the test takes the time of the key
       queues, about 2,600 cycles.
     - Run ``mbist``, ``mbist_cycles`` below 12,000.
   * - 13
     - The directory stalls for landing slots while slice 0 keeps sending, and
       its queue backs up to 24 beats. Once slots are released, queue 0 is read
       24 cycles in a row. The key beats of the next warp fill the write buffer,
       which cannot drain while reads go first, and the fifth key beat to arrive
       is lost. Its threads never get a lane and the warp slot never frees.
     - serious
     - A full write buffer takes the port before a read. The directory then
       reads another queue or waits a cycle.
     - Run ``keyq_backlog``.
   * - 14
     - MBIST ends with the block holding no landing slot, and nothing tells the
       warp scheduler, which still counts all 32 as lent and releases a slot
       only after a completion. The next miss waits for a free entry forever.
     - serious
     - A ``ws_drop`` event, held until taken, after MBIST and after a core
       reset. The warp scheduler then releases the slots it wants the block to
       use.
     - Runs ``mbist_traffic`` and ``core_reset``.
   * - 15
     - ``axi_rst_n`` alone falls just before an ``axi_clk`` edge. The
       synchronizer output, asserted asynchronously, reaches synchronous-reset
       registers that drive running core logic, whose bits can then reset on
       different edges or go metastable. The directory sees a false close or a
       corrupt entry. A core reset alone does the same to live AXI4-Lite logic.
     - serious
     - Two plain flops after each synchronizer, so that the registers see the
       assertion synchronously. The asynchronous assertion only forces ready and
       valid outputs low.
     - Clock-domain crossing check of sign-off, runs ``core_reset`` and
       ``axi_reset``.
   * - 16
     - The key queues were placed at R90. In a FinFET process fins and gates run
       one way across the die, and a rotated SRAM cannot be built, yet the
       abstract views pass placement, DRC and LVS. A clean trial route would have
       kept the illegal orientation.
     - serious
     - Upright key queues from the start (bar about 95 um, slices about 190 x 93
       um), and macros only at R0, R180, MX or MY.
     - Floorplan check script, macro orientation.
   * - 17
     - During a directory stall a processing block sends warps with no active
       lane. Their warp slots free on arrival while their key beats stay queued,
       so the eight slots no longer bound the queue. Nine such warps fill the
       32-entry tag FIFO and the write buffer, and the tenth overflows them.
     - serious
     - No key beat is sent without an active lane, which makes 32 a true bound.
     - Run ``empty_warps``.
   * - 18
     - Each processing-block pin lay on its slice pin at the die edge, so 4,908
       ports had no buffer of the top and no wire. Sign-off's electrical and
       parasitics checks stayed open.
     - serious
     - A band of port buffer rows 4.05 um deep along the north and south edges,
       with an M8 pair of its own, and a buffer at every port. The die grows to
       396.768 x 283.500 um (112,484 um2).
     - Sign-off's electrical and parasitics checks (``--only`` run on 69b1a1e),
       the ``die_area_um2`` goal.
   * - 19
     - The ``ws_`` readies were gated by the core reset synchronizer's output
       216 um away, and missed setup by 17.4 ps at SS in flat timing.
     - moderate
     - A gate flop of the port's own by the east pins (``u_ws_gate``), cleared by
       ``rst_n`` at once and opened one edge after the synchronizer.
     - Flat timing in func and mbist, runs ``core_reset`` and ``mbist_traffic``.
   * - 20
     - The top's tree clocked its registers 45 ps after the slices'. Port budgets
       count from the mean register arrival, which the top's own timing takes
       over its registers only and flat timing over all, so flat timing missed
       hold by 6.7 ps at FF in shift where the top's own timing passed.
     - moderate
     - The top clocks each slice at a set time against its own registers: each
       slice clock pin has a driver of its own, sized in the clock tree stage
       and again on the routed top, so that the slice's reference register
       lies 12.5 ps after the top's reference register at SS, where the
       ``pb`` input and output budget margins come out about equal
       (specification, Clocks and modes).
     - Flat timing in every mode at SS and FF; ``make check-budgets``, which
       fails when a margin of the hand-off budgets of any slice falls below 0.
   * - 21
     - The top's IR check had counted the slices at no power, since their run's
       report was missing when the top's run began. Counted at 43.8 mW each, the
       top dropped 3.2%.
     - serious
     - M5 and M8 straps every 5.4 um per supply and M9 every 10.8 um, the bands
       with straps of their own.
     - Sign-off's ir check at the top, with the slice's report in place: 2.19%
       and 2.06% before the M5 straps were doubled; VDD 1.19% and VSS 1.35%
       after, in the top's whole run on the layouts of 2298b3e.
   * - 22
     - In the slice, rails beside the bank halos ran up to 5.3 um from a stack.
     - minor
     - A strap pair just inside each such rail end.
     - Rail reach check, sign-off's ir check at the slice (0.31% and 0.35%).
   * - 23
     - The slice kept a clock-tree leaf search of its own beside the shared one.
     - minor
     - Merged. The shared search no longer counts a clock gate as a register,
       and gives the slice the same 188 leaves.
     - The slice's CTS database, byte for byte the same as before the merge.
   * - 24
     - The top's whole run on the layouts of 2298b3e failed crossings: ``rst_n``
       reached the warp scheduler port's gate flop (``u_ws_gate``, 7912b4c)
       with no listed scheme. The earlier ``--only`` runs had left crossings
       out.
     - minor
     - Listed as a crossing of scheme other, with the reason that the flop's D
       holds its reset value for two edges after the release (6b31e1e). Not a
       design change.
     - ``signoff run --only crossings`` on the same layout, 9 of 9, and the
       top's whole run with ``--release`` on 2ee912b (crossings 9 of 9).
   * - 25
     - The budgets that the routed top of release 1.0 gave each slice exceeded
       the slice's own: ``pb`` inputs by 17.2 ps at SS and by 5.1 ps at FF
       (minimum), spine inputs by 5.2 ps, spine outputs by 9.5 ps and
       ``scan_en`` in ``shift`` by 684 ps. Flat timing passed only on the
       slice's own slack, so a slice change that kept its constraints could
       break the block.
     - serious
     - The top's hold buffers on ``pb`` inputs (up to 34 ps at SS) moved into
       the slice by a minimum of -25 ps; the slice budgets re-split from what
       the top takes (``pb`` 370/390 ps, spine 470/575 ps, scan inputs in
       ``shift`` 5.25 ns); the top's layout stages time the slices by budget
       views, so that repair keeps the budgets; the slice's outline frozen.
     - Hand-off budgets of the release 1.1 layouts: no negative margin in any
       group, mode or limit, the least 15.6 ps (``pb`` outputs); whole runs
       with ``--record`` (run record, Release 1.1 budgets).
   * - 26
     - Release 1.1 could not take a metal-only change. Neither level had spare
       cells, the layouts had plain fillers and no decap, the ``ID`` value was
       a constant folded into the read logic, and the flow had no stage that
       edits a routed database, so any late fix needed new base layers.
     - serious
     - Base layers with spare clusters at both levels, decap before the
       detailed route, and ``ID`` bits 7:0 on kept tie-cell pairs
       (``rpk_revision``, 890a3af); a timing ECO as the last routing stage of
       each level and a metal-only revision ECO of the top (``eco/``).
       Release 1.2 is the base top with revision 0x02 set by that ECO. The
       spare reach of 20 um is not met in the channels between slices, which
       take no cluster (specification, Floorplan).
     - The frozen check of the released top (start at the base's routed
       DEF, base layers, placement, pins and outline kept), with its fault of
       a moved base cell; the target check's spare reach with its bad case;
       ``make mbist-routed`` reads ID 0x52504B02 on the released netlist.
   * - 27
     - The top's layout stages ended at -12.8 ps in the slices' budget views.
       The hand-off budgets had counted the slice clock pin's spread twice on
       outputs and once on inputs, so ``margins.txt`` showed +15.6 ps where
       the top gave more than the slice's budget.
     - serious
     - ``budgets.py`` counts from the pin's late clock where a flat timer
       does; hold repair ahead of setup repair at global route, and a second
       setup pass there; the top's timing ECO in the budget views. Two groups
       stay negative at SS (``pb`` outputs -6.9 ps, ``pb`` inputs -0.7 ps),
       after three attempts, on the handshake outputs' gate and port buffer
       (runs, Release 1.2 base layers and revision).
     - Hand-off budgets of the base layers; flat timing across both levels.
   * - 28
     - The release runs of 1.1 ran in a clone with no lock folder beside it,
       so their lock check was not applicable.
     - minor
     - The release runs of 1.2 are to run with the lock beside the clone.
     - Not yet run (README, Open items).
   * - 29
     - The mutant at bit 20 of ``COMPLETED`` survived as a gap in the tests.
     - minor
     - An extra bench of the top, ``rpk_count_tb``, carries the counter past
       bit 20 through the fastest reporting path (1,048,640 completions in
       2.1 million cycles). It counts for mutants and coverage, but not at a
       release, where the mutant counts as a survivor again.
     - The top's mutant check, 30 of 30 (runs, Bench and mutants).
