Idle count, MBIST handshakes and slice scan ends: new layouts
=============================================================

Three faults in the top's RTL, one in the slice's scan stitch and one stale
reason in the top's constraints were mended, and both levels were built again
from an empty build folder and signed off whole. The runs below were made on
2026-12-24 with the flow's default of 8 threads, on the design files of
c7d4cad.

The faults and their tests
--------------------------

Each RTL fault got a check in an existing bench run (the bench may have
twelve runs at most), which fails on the RTL of e13e788 and passes on d9f30ee:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench run
     - On e13e788
     - On d9f30ee
   * - A new ``IDLE_LIMIT`` did not act on open entries (the idle timer read
       the limit only when loaded)
     - ``directory``
     - 3 errors: 0 to 100 and 5,000 to 50 never closed within 120 cycles,
       1,000 to 5,000 closed 678 cycles after the write
     - pass, closes 2, 2 and 4,678 cycles after the response
   * - ``COMPLETED`` missed a report taken on the edge at which MBIST's clear
       acts
     - ``mbist_traffic``
     - 3 errors: "2 taken on ws_done, COMPLETED grew by 1" (delay 5),
       "1 taken, grew by 0" (delay 7)
     - pass, every delay counted
   * - ``ws_drop_valid`` fell at the start of MBIST
     - ``mbist``
     - 11 errors, first "ws_drop_valid fell before it was taken"
     - pass

The twelve runs kept their cycle counts except ``keyq_backlog`` (9,304 to
8,812), whose last ``IDLE_LIMIT`` write now closes its long-open entries at
once. The mutant checks on the new RTL and bench: slice 2 of 2 items with its
known ``tk_slot`` survivor, top 30 of 30 caught, control 20 of 20.

The slice's chains now start and end at the east end of their band, by the
scan pins. In the routed slice every chain's first and last flop stand at
x = 182.5 um, 2.6 um from the pins' edge, where they had been the westmost of
their band. The slice's wire length fell from 517,798 to 512,921 um
(sign-off's figures of the two record runs).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Shift, SS / FF
     - Router markers
   * - Slice
     - +27.4 ps
     - +8.1 ps
     - +2,775.4 / +8.1 ps
     - 0
   * - Top, base and released
     - +23.6 ps
     - +11.3 ps
     - +308.3 / +6.8 ps
     - 0

Sign-off's slack check puts the top's worst setup path inside the directory,
``u_dir.state[11]`` to ``u_dir.open_count[4]`` (+32.9 ps on the base top); the
idle compare was not traced on its own. The timing ECO
stage found nothing to mend at the slice. At the top it timed the slices by
their budget views, found setup misses there (-9.0 ps at SS, 2,604 die pin to
slice ends, worst ``u_slice3/in_data[211]``), and found no move, as on the
layouts of ab282a4. The revision ECO rerouted two nets (0x01 to 0x02) with no
marker. Flat timing across both levels passes in every mode, for both tops:
setup +23.6 ps at SS, hold +8.1 ps at FF.

The hand-off budgets moved with the new layouts::

    group          own max  given max  margin  worst -max port
    pb_inputs      370      378.9      -8.9    u_slice3/in_data[211]
    pb_outputs     390      387.7      2.3     u_slice3/in_ready

so ``pb`` outputs now keep a margin, and ``pb`` inputs miss by 8.9 ps where
they had missed by 0.7 ps. The row in ``signoff/pending`` gives the new
figures.

Record runs
-----------

The slice ran first (``-j 14``), then the base top (``-j 7``) and the released
top (``-j 8``) side by side on the slice's report::

    SIGNOFF PASS rpk_slice: 30 passed; not applicable: frozen, antenna, levels, record
    setup_slack_ns=0.031536 hold_slack_ns=0.00766 power_mw=43.818

    SIGNOFF PASS rpk_top_base: 30 passed; not applicable: frozen, antenna, rebuilt, record
    setup_slack_ns=0.032868 hold_slack_ns=0.009839 power_mw=250.95

    SIGNOFF PASS rpk_top: 32 passed; not applicable: antenna, record
    setup_slack_ns=0.032868 hold_slack_ns=0.009839 power_mw=250.95
    frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
    mutants: 30 of 30 caught, control 20 of 20

The released top's first run, started beside the base's, was stopped by the
machine's out-of-memory killer 19 minutes in (two top runs and the project's
MBIST simulations with delays at once); it was run again alone at ``-j 14``
and took 84 minutes.

IR drop: slice 0.34% (VDD) and 0.36% (VSS), top 1.21% and 1.37%, 1.55% and
1.73% in total. The base top's least hold slack is +9.8 ps at FF, inside a
key queue.

Project checks
--------------

Both tops: scan shift 40 of 40 chains, MBIST of the routed netlist with and
without delays, and its bad cases fail as they must. ``check-targets`` fails
only on the top's spare placement, as on the layouts of ab282a4: the same 20
clusters at the channel ends reach into a channel. The spare reach is 12.9 um
in the slice and 17.9 um at the top outside the channels, and up to 44.5 um
in them (52,442 sites beyond 20 um). IR, floorplan, scan and SLVT targets
pass.

A clean CI run (``.ci/run`` on a fresh clone of ec029fe, empty HOME, the
sign-off limits beside it) passed in 30 minutes (``CI EXIT 0``).

Not run
-------

A release run from a clean clone with the lock beside it was not made; it
cannot pass while ``signoff/pending`` has a row. No ECO script or patch became
unused with these layouts: the timing ECO stage and the revision ECO both ran
in the build above.
