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
