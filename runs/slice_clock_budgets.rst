Slice clock set against the top's registers: budgets kept
=========================================================

The budgets that the routed top gives each slice had moved with every new
layout, since the top's clock tree left the slices' clock pins wherever the
insertion delay of the slice's model happened to put them. On the layouts of
ab282a4 the slices' registers were clocked 19.6 ps after the top's on average
at SS and the ``pb`` outputs missed their budget by 6.9 ps (the ``pb`` inputs
by 0.7 ps); on those of c7d4cad they were clocked 4.3 ps before the top's and
the ``pb`` inputs missed by 8.9 ps (9.2 ps in ``shift``), while the outputs
kept 2.3 ps. The runs below, made on 2026-12-24, set the slices' clock on
purpose and add a check that fails a layout whose margins fall below the open
item's figures.

The cause, on the paths
-----------------------

Read on the routed top of c7d4cad in the budget views at SS (``func``):

- The worst ``pb`` input, ``pb3_in_data[211]`` to ``u_slice3/in_data[211]``,
  is the die pin (1.7 ps) and its port buffer (18.9 ps). Its input delay of
  330 ps counts from the top's reference register's late clock (456.3 ps),
  and the slice captures it on its pin's early clock (173.6 ps, 27.9 ps
  before the pin's late arrival), with no common clock path credited, since
  an input delay has none. The budget view's setup of 183.6 ps stands for the
  slice's 370 ps after its reference register (254.7 ps inside, late). Slack
  -8.9 ps.
- The worst ``pb`` output, ``u_slice3/in_ready`` to ``pb3_in_ready``, passes
  the handshakes' reset gate (20.8 ps) and a port buffer (34.1 ps). Slack
  +2.2 ps.
- The slices' reference registers, late at SS, lay 4.7 ps (``u_slice0``,
  ``u_slice1``) and -0.1 ps (``u_slice2``, ``u_slice3``) after the top's
  reference register.

So the ``pb`` inputs gain what the slices are clocked later, and the ``pb``
outputs and the ``pb`` input hold (7.8 ps at FF) lose it. The input setup and
hold margins together are set by the paths, and the clock only moves them
between the three.

The mend
--------

The top's clock tree stage gives each slice pin a driver of its own beside
it, fed from the net above its leaf buffer, with whole buffer stages ahead of
it where the gap is large, and sizes driver and stages so that the slice's
reference register lies at a target after the top's reference register (late
at SS), on the placement estimate. A new stage on the detail-routed top,
``7_3_clock`` (``flow/top/route_clock.tcl``), sizes them again on extracted
parasitics, in up to three rounds, legalizing the resized cells and the cells
within 5 um of them, and routes their nets again. Commit e35db7b.

Trial layouts
-------------

Each trial built the top from its placed database of c7d4cad (slice
unchanged) in a scratch build folder, with a target set through the
environment; the committed stage has none. Offsets are the slices' reference
registers after the top's, late at SS, on the extracted top; margins are the
worst slack of each group in the budget views (``func``, setup at SS, hold at
FF), for slices 0 and 1 / 2 and 3.

.. list-table::
   :header-rows: 1

   * - Target, form
     - Offsets
     - ``pb`` input setup
     - ``pb`` input hold
     - ``pb`` output setup
   * - none (c7d4cad)
     - 4.7 / -0.1
     - -4.9 / -8.9
     - 7.8 / 12.9
     - 2.7 / 2.2
   * - 10, one stage or a size, placement estimate only
     - 8.7 / 10.5
     - -1.3 worst
     - 6.4 worst
     - 0.2 worst
   * - 13, both stage counts tried
     - 10.3 / 11.8
     - -0.3 / 0.5
     - 5.8 / 8.3
     - 4.7 / 3.0
   * - 14
     - 9.9 / 14.2
     - 0.0 / 3.4
     - 4.8 / 5.2
     - 6.1 / 3.9
   * - 18
     - 21.8 / 17.3
     - -2.9 / 6.5
     - 1.1 / 3.2
     - -2.9 / 0.4
   * - 13.5, aimed 3 ps late on the estimate
     - 15.0 / 16.0
     - 4.9 / 5.0
     - 1.5 / 4.0
     - -1.4 / -1.6
   * - 13.5, with a one-round routed trim
     - 15.7 / 14.7
     - 5.3 / 4.1
     - 0.9 / 3.2
     - -1.7 / -1.1
   * - 12.5, aimed 2 ps late, three-round trim (committed)
     - 12.7 / 13.3
     - 2.6 / 2.5
     - 3.1 / 5.3
     - 1.0 / 0.6

At 18 ps the top's hold repair put buffers on the ``pb`` inputs of slices 0
and 1, which took their setup back below 0. Against extraction the placement
estimate read the offsets between 0.3 ps early and 4.1 ps late, 2.2 ps late
on average over seven slice pairs, which is why the clock tree stage aims 2
ps past the target and the routed stage trims. Rerouting a resized driver
moved its slice by up to 1.6 ps, hence the rounds. A first form of the trim
locked every other cell and its legalizer did not finish within ten
minutes when four cells at two slices had grown; it now frees the cells
within 5 um. Between 12.5 and 13.5 ps the three margins come out about equal
on these paths: the target is 12.5 ps.

The committed layouts
---------------------

Built in the main build folder, from the placed top of c7d4cad (the slice's
and the top's placement are unchanged):

- Clock tree stage, on the placement estimate: 14.7, 14.7, 15.2 and 15.3 ps
  (aim 14.5). Routed and extracted: 11.3, 11.3, 13.3, 13.3 ps; the trim's
  first round gave slices 0 and 1 a BUFx8 driver (12.8 and 12.7 ps), and the
  second changed nothing: 2 cells resized, 4 beside them moved, 7 decaps
  removed, 16 nets routed again, 0 router markers.
- Routed top, the flow's extraction: +23.4 ps setup at SS and +11.0 ps hold
  at FF in ``func`` and ``mbist``, +340.8 / +11.0 ps in ``shift``; the budget
  views +0.6 ps setup and +3.1 ps hold. The timing ECO found nothing missed.
- Flat timing, both tops: setup +23.4 ps at SS, hold +8.1 ps at FF, in every
  mode.
- Hand-off budgets (``views/rpk_slice/budgets/margins.txt``, 05e74d8): every
  margin positive. ``pb`` inputs +2.7 ps (``u_slice2/in_data[18]``; +1.7 ps in
  ``shift``) and +3.2 ps hold; ``pb`` outputs +1.1 ps (``u_slice2/out_valid``;
  +0.5 ps in ``shift``); spine outputs +1.1 ps (``u_slice1/s2o_data[101]``,
  was +37.9 ps), spine inputs +70.7 ps.
- Clock report (``make clock-report`` with the released top, run again on
  these layouts for the hand-off notes, late arrivals with the 5% derate):
  slice clock pins 216.1 to 216.6 ps at SS and 140.7 to 143.0 ps at FF (201.9
  to 206.7 and 132.1 to 137.3 ps on c7d4cad); the slices' registers on
  average 5.5 ps after the top's at SS and 11.9 ps after at FF (4.3 ps before
  and 6.1 ps after on c7d4cad). The top's hand-off Liberty views (05e74d8)
  give ``clk`` clock tree paths of 404.1 to 463.0 ps at SS and 268.0 to
  318.7 ps at FF for a 20 ps transition.

The budget check
----------------

``scripts/handoff/budget_floors.py`` holds every margin to 0, or to the floor
that the row ``budget_margins`` of ``signoff/pending`` gives (commit 4080b5c).
On the margins of c7d4cad against the floors given before them (pb inputs
-0.7, pb outputs -6.9 ps at SS; -1.2 and -7.0 ps in ``shift``) it fails, in
exactly the three ``pb`` input rows (``make check-budgets-bad``)::

    budget_floors: FAIL 3 margins below their floors: pb_inputs max func -8.9 < -0.7;
    pb_inputs max mbist -8.9 < -0.7; pb_inputs max shift -9.2 < -1.2

On the new margins, with the row removed: ``budget_floors: PASS, 42 margins,
0 floors from budget_margins`` (``make handoff``, ``make check-budgets``).

The MBIST bench
---------------

The MBIST simulation of the routed released top with SS delays then failed:
rst_n, released with the other inputs half a period after the bench's clock,
reached the core reset synchronizer's first stage 14 ps after its clock edge,
inside its removal window, and the model went unknown everywhere (164,200
errors). The bench now releases the resets a quarter period after the edge
(d862b01); the runs with and without delays pass on both tops, and the
600 ps bad case fails as before.

Whole runs
----------

``signoff run --record`` on the layouts of d862b01 (excerpts)::

    SIGNOFF PASS rpk_slice: 30 passed; not applicable: frozen, antenna, levels, record
      setup_slack_ns=0.031536 hold_slack_ns=0.00766 power_mw=43.818
    SIGNOFF PASS rpk_top_base: 30 passed; not applicable: frozen, antenna, rebuilt, record
      setup_slack_ns=0.029571 hold_slack_ns=0.010468 power_mw=250.32 synth_cells=57987
    SIGNOFF PASS rpk_top: 32 passed; not applicable: antenna, record
      PASS frozen 11 of 11, lock 2 of 2, rebuilt 19 of 19, faults 6 of 6, mutants 2 of 2
      setup_slack_ns=0.029571 hold_slack_ns=0.010468 power_mw=250.32 synth_cells=59508

Then, on both tops: flat timing, ``scan-top`` (40 chains, 0 failures),
``mbist-routed`` and ``mbist-routed-sdf`` (3 runs of 36 macros, 0 failures,
no delays, SS and FF) and ``mbist-timed-bad`` (fails as required) pass;
``check-targets`` fails only on the top's spare placement (20 clusters), and
the channels' spare reach stays open (44.5 um, 52,733 sites), both in
``signoff/pending``. IR drop: slice 0.34 / 0.36%, top 1.21 / 1.37%.
