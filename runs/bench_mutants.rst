Bench and mutants
=================

The bench's twelve runs pass on the RTL at both levels in sign-off's bench
check (commit 9a516bf, Verilator, about 8 s of simulation for all twelve).
The workload run gives 4.000 cycles per warp for the block and 16.000 for
slice 0, and MBIST takes 2,582 core cycles from the START write to the read
that sees it done.

Before the design existed, the bench was run against a behavioural stand-in of
the top with 16 planted bugs. Two escaped at first (MBIST keeping the landing
slot grants, and one destination rotation shared by all sources), and checks
for both were added.

Mutants (sign-off's draw, seed 0):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Survivors
   * - slice
     - pass
     - pass
     - a pending bit of one table entry, a request bit, ``tk_slot`` while no beat
       is taken, a match priority bit, two MBIST done conditions
   * - top
     - 24 of 30 (needs 26)
     - pass
     - a table entry and a request bit of slice 1, a match priority bit, the
       MBIST restart guard, the AXI4-Lite clock mux's input inverted, bit 20 of
       the 32-bit completion counter, and (control) the AXI4-Lite reset gate on
       ``s_axi_awready``

The priority and request mutants only cost throughput under bank conflicts;
the completion counter's bit 20 needs a million completions. Commit ddfa31e
added a check that every output changes only at a rising edge of its own
clock (aimed at the inverted AXI clock), spread the random traffic over all
slices, warp slots and lane groups, and tests a START during MBIST. With
it, in the clean CI run of ddfa31e, the slice keeps four survivors (a request
bit, ``tk_slot`` while no beat is taken, two MBIST done conditions) and the top
meets both bars with one survivor, bit 20 of the 32-bit completion counter.

Coverage (sign-off's coverage check on commit f908bc2, not yet part of CI,
which takes it from RTL freeze on):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Not reached
   * - slice
     - 100% (383 of 383)
     - 100% (123 of 123)
     - nothing
   * - top
     - 99.4% (1,253 of 1,260)
     - 99.5% (427 of 429)
     - a branch of the AXI4-Lite write path (``top_axil``) and one case item
       of the directory

The completion counter's bit 20
-------------------------------

Bit 20 of ``COMPLETED`` held at 0 is caught by a second bench of the top,
``rpk_count_tb`` (commit eaea3dc), listed as an extra bench in the top's
sign-off configuration. Its one run, ``test=completed``, sets ``IDLE_LIMIT`` to
1 and sends 65,540 warps from each block with one key for each lane group, so
that every key beat becomes a destination warp of eight lanes. The block
reports one every 2.0 cycles. Sign-off's checks of the top on eaea3dc, with at
most three jobs, and for comparison the same checks with the extra bench left
out of a copy of the configuration:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
     - Without the extra bench
   * - design, bench
     - pass, the twelve runs of the main bench unchanged
     - 4 s, 97 s
     - not run
   * - coverage
     - pass, 99.4% of lines (1,245 of 1,252) and 99.5% of branches (427 of
       429), the same as the main bench alone
     - 265 s
     - 151 s
   * - mutants
     - pass, 30 of 30 and 20 of 20 caught, one set aside (a key queue RAM's
       enable while idle). Mutant 28, bit 20, is caught by
       ``rpk_count_tb.test=completed``, whose last read of ``COMPLETED`` gives
       0x00000040 after 1,048,640 completions instead of 0x00100040. The main
       bench alone catches 29 of 30 (96.7%) and 20 of 20
     - 920 s
     - 584 s, mutant 28 survives

The run itself takes 2,097,496 core cycles: 144 s of simulation without a
mutant, 170 s with mutant 28, and 162 s in the coverage build. The mutant check
runs it once without a mutant and once for each mutant that the main bench
misses (28, and the set-aside 16). Sign-off does not count an extra bench at a
release, so a release run still lists mutant 28 as a survivor, at 29 of 30,
above the bar of 26.
