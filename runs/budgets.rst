Release 1.1 budgets
===================

The budgets that the routed top gives each slice, against the slice's own
constraints, as ``make handoff`` computes them (``views/rpk_slice/budgets/margins.txt``):
maximum delays at SS, minimum delays at FF, in ps from the clock arrival at
the slice's reference register, worst over the group's ports and the four
slices. Margin is own minus given for ``-max`` and given minus own for
``-min``; a negative margin is a port where the top takes more than the slice
allows. The runs below used 8 threads, each in a work tree of its own commit
state with its own build folder, on 2026-12-23.

Before: the layouts of release 1.0
----------------------------------

The hand-off budgets of 10d5840 (the script now takes ``-min`` at FF) on the
layouts of release 1.0, mode ``func`` (``mbist`` is the same, ``shift`` only
differs in the test group)::

    group          own max  given max  margin  own min  given min  margin
    pb_inputs      380      397.2      -17.2   0        -5.1       -5.1
    pb_outputs     380      366.9      13.1    0        36.0       36.0
    spine_inputs   450      455.2      -5.2    0        31.8       31.8
    spine_outputs  550      559.5      -9.5    0        29.5       29.5
    taken_outputs  600      436.5      163.5   0        24.9       24.9
    test_inputs    450      390.9      59.1    0        69.8       69.8
    test_outputs   450      397.1      52.9    0        104.8      104.8
    shift: test_inputs 4250 against 4934.3 (scan_en), margin -684.3
    negative margins (mode, group and limit): 13

The FF minimum shows one miss that the SS figures of release 1.0 hid: a
processing-block input reaches the slice 5.1 ps before its reference
register's clock at FF.

What the paths showed (timing of the routed top of release 1.0):

- ``pb`` inputs: 785 of the 2,604 slice input pins of the ``pb`` ports are
  driven by a hold buffer that the top added at FF, and these give up to
  397.2 ps; the 1,819 driven by the port buffer alone give at most 364.7 ps
  and at least -5.1 ps. The worst, ``u_slice1/in_data[481]``, passes the
  port buffer (33.5 ps) and a hold buffer (34.1 ps) at SS. The top's
  registers are clocked about 15 ps before the slice's at FF (259.5 against
  274.3 ps), so an input that passes only its port buffer (9.3 ps at FF)
  arrives before the slice's reference register, and where the slice's own
  hold slack on that path was small the top's hold repair padded it.
- Spine inputs: ``u_xbar.s2i_data[1644]`` to ``u_slice2/s2i_data[492]`` runs
  through ``BUFx2`` and ``INVx1`` repeaters with 80 to 120 ps slews, 350 ps
  from the register to the pin, with 97 ps of slack in the top's timing: the
  top's repair left it alone, as the slice's abstract still showed room.
- Spine outputs: ``u_slice0/s2o_data[157]`` to ``u_xbar.s2i_data[157]`` runs
  550 ps through repeaters and the crossbar's muxes with 60 ps of slack in
  the top's timing, for the same reason.
- ``scan_en`` in ``shift``: the top's tree to the slices takes about 930 ps
  after the top's 4 ns, where the slice allowed 250 ps.
- The slice's own slack on each group at its budgets (routed slice of release
  1.0, SS): ``pb`` inputs 38.0 ps, ``pb`` outputs 45.8, spine inputs 35.6,
  spine outputs 43.7, ``tk_*`` 48.2; ``scan_en`` in ``shift`` 3,897 ps.

Attempt 1: split only
---------------------

Slice budgets ``pb`` inputs 380 ps with a minimum of -15 ps, spine inputs
470, spine outputs 575, scan inputs in ``shift`` 5.25 ns; the top's flow
unchanged. The slice routed with 0 markers (setup +14.1 ps, hold +5.9 ps at
FF), the top with 0 markers (setup +35.1 ps, hold +11.5 ps at FF)::

    group          own max  given max  margin  own min  given min  margin
    pb_inputs      380      350.2      29.8    -15      -6.9       8.1
    pb_outputs     380      379.7      0.3     0        41.6       41.6
    spine_inputs   470      469.1      0.9     0        25.9       25.9
    spine_outputs  575      525.1      49.9    0        36.6       36.6
    taken_outputs  600      539.7      60.3    0        26.7       26.7
    test_inputs    450      433.1      16.9    0        60.5       60.5
    test_outputs   450      367.6      82.4    0        105.6      105.6
    shift: test_inputs 5250 against 5018.2 (scan_en), margin 231.8
    negative margins: 0

No margin is negative, but two are under a ps, and for a reason that would
come back with any change: the spine inputs went from 455.2 to 469.1 ps, the
top taking the 20 ps that the new budget gave it, since its repair only works
on paths that miss by the slice's abstract and the slice's own slack on them
(14.1 ps) still showed room. The processing-block inputs lost their hold
buffers, as intended.

The 400 and 395 ps split, again
-------------------------------

The split of afee903 (``pb`` inputs 400 ps, outputs 395 ps, the rest as in
release 1.0), which had left a slice that did not route, was run again on the
current flow to find out why. It fails the same way:

- Synthesis: 44,460 cells and 8,902.4 um2, against 44,441 cells and 8,903.0
  um2 for release 1.0: the netlist is the same size.
- Global route: congestion total 290 against 35 for release 1.0 (12 and 26
  for attempts 1 and 2), the overflow in horizontal gcells at x 62.1 to
  63.3 um, which is the pin edge of bank 2 (turned MY, its pins face the
  channel of the pair) with the grid's strap pair beside the bank's halo, and
  around ``u_sched`` at y 61 to 72 um.
- Detailed route: 698 markers left, 550 of them at x 60 to 70 um along that
  edge (y 10 to 80 um), on M2 and M4 (``EolKeepOut``, end-of-line spacing,
  shorts); the finish stage then stops on 144 layout faults.

So it is not the netlist's size but where the timing-driven placement put the
cells: with 20 ps less inside the slice for the ``pb`` inputs it crowded the
column at that bank edge, which the global route already showed. A split is
judged at the slice's global route before the detailed route runs.

Attempt 2: budget views for the top, and the split
--------------------------------------------------

The top's placement, clock tree and route stages read budget views of the
slice's abstracts (``flow/budget_view.py``), in which each port arc is at
least as strict as the slice's budget, so that repair holds the slice ports
to their budgets. Slice budgets ``pb`` inputs 370 ps with a minimum of -25
ps, ``pb`` outputs 390, spine inputs 470, spine outputs 575, scan inputs in
``shift`` 5.25 ns.

The first run stopped in the slice's clock tree stage: the new constraints
changed the synthesized area by 6 um2, the die (sized at 62% utilization)
shrank by 0.1 um, the banks moved by a site, and no free site was left over
the strap for a bank's clock buffer. The slice's outline is now frozen at that
of release 1.0 (12f12c6), as the top's floorplan and the hand-off LEF hold it.

Run again, the slice routed with 0 markers (setup +22.3 ps, hold +6.4 ps at
FF) and the top with 0 markers (setup +15.5 ps on a path inside the
directory, hold +12.1 ps at FF)::

    group          own max  given max  margin  own min  given min  margin
    pb_inputs      370      346.1      23.9    -25      3.4        28.4
    pb_outputs     390      374.4      15.6    0        38.8       38.8
    spine_inputs   470      412.7      57.3    0        37.8       37.8
    spine_outputs  575      531.3      43.7    0        41.4       41.4
    taken_outputs  600      455.0      145.0   0        47.7       47.7
    test_inputs    450      360.2      89.8    0        63.5       63.5
    test_outputs   450      374.8      75.2    0        100.0      100.0
    shift: test_inputs 5250 against 4746.0 (scan_en), margin 504.0
    negative margins: 0

The spine inputs now come in 57 ps inside their budget, where attempt 1 left
0.9 ps. The top's routed timing in the budget views ends at -12.8 ps, on
``pb`` paths: for a path from or to a die pin the timer takes the slice
clock's late arrival against its early one with no credit for the common
clock path, so the views are stricter than the budgets by that spread (about
28 ps at SS). The top's own timing with the abstracts is met.

The record runs
---------------

The flow and constraints of attempt 2 were committed (12f12c6, 7f63a20,
1804fcd, 429b0ad) and ``make signoff-views`` on 1804fcd rebuilt both levels
byte for byte as attempt 2 had them (the same slice and top DEF); flat timing
passed in every mode at SS and FF (setup +14.2 ps, hold +6.4 ps) and ``make
handoff`` wrote the budgets above. ``make signoff SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` on 3dbf813 then ran from 04:53 to 07:08 UTC and exited 0: SIGNOFF
PASS on the slice (30 checks; setup +25.0 ps, hold +5.4 ps, IR 0.40% on VDD
and 0.34% on VSS, 43.76 mW) and then on the top (31 checks; setup +29.4 ps,
hold +11.2 ps, IR 1.20% and 1.37%, 251.0 mW), followed by check-targets (every
target met), the scan simulation of all 40 chains and the MBIST simulation of
the whole routed netlist, with and without delays, whose bad case (SS delays
on a 600 ps clock) failed as it must. The top's report, in part::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      18 of 18 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    7 of 7 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 107 s
    PASS  placement    4 of 4 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  crossings    9 of 9 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 353 s
    PASS  mutants      2 of 2 items passed, 760 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  grid         7 of 7 items passed, 1069 s
    PASS  lvs          7 of 7 items passed, 1107 s
    PASS  power        5 of 5 items passed, 1358 s
    PASS  macros       11 of 11 items passed, 1364 s
    PASS  parasitics   3 of 3 items passed, 1578 s
    PASS  electrical   19 of 19 items passed, 1580 s
    PASS  slack        63 of 63 items passed, 1584 s
    PASS  corners      14 of 14 items passed, 1585 s
    PASS  ir           2 of 2 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 1913 s
    PASS  exceptions   3 of 3 items passed, 5764 s
    PASS  clocks       21 of 21 items passed, 5766 s
    PASS  constrained  26 of 26 items passed, 5767 s
    PASS  sdc          31 of 31 items passed, 5776 s
    PASS  routing      6 of 6 items passed, 5983 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 35 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rpk_top: 31 passed; not applicable: frozen, antenna, record

The spread at the slice clock pin
---------------------------------

The top's routed timing in the budget views (``make top-timing-budget``,
``flow/top/timing_budget.tcl``, 4 threads, on 2026-12-23) sorts the failing
setup ends at SS by what they pass. On the routed top of release 1.1 (the
build of 3dbf813), mode ``func``:

.. list-table::
   :header-rows: 1

   * - Failing ends
     - Count
     - WNS
     - WNS without the hold buffers' delay
   * - slice to die pin (``pb`` outputs), through hold buffers
     - 1,150
     - -12.8 ps
     - +29.8 ps
   * - die pin to slice (``pb`` inputs)
     - 1,305
     - -3.9 ps
     - no hold buffers

The two kinds have different causes.

- ``pb`` outputs: the timer does credit the common clock path here. The
  worst path, ``u_slice2/out_data[355]`` to ``pb2_out_data[355]``, takes 24.0
  ps of clock reconvergence pessimism back, which is the spread of the tree
  down to ``clkbuf_3_0__f``, shared by the slice pin and the top's reference
  register. The view launches the output from the slice pin's late clock,
  as a flat timer does. The hand-off budgets take the same required time,
  credit included, and count the launch from the pin's early clock, so they
  credit the 28.5 ps spread a second time. The view is right on these paths
  and the budgets are lenient, so relaxing the view by the spread would let
  the top take 28.5 ps that flat timing needs from the slice's own slack.
  What failed is the top's own delay: every failing output passes a hold
  buffer (42.7 ps on the worst path) that hold repair at global route put
  in against its 10 ps margin. After routing the same path holds with 32.6
  ps at FF, and without the buffer it would have about 16 ps.
- ``pb`` inputs: the timer gives no credit for the common path to input
  delays that count from a reference register (0.0 ps on
  ``pb0_in_data[328]`` to ``u_slice0``), so here the view is stricter than
  both the budgets and the clock tree by the 24 ps common part. Flat
  sign-off timing has the same pessimism on these paths.

The top rebuilt from synthesis on 2df8b74 (revision cells in, flow
unchanged, ``make THREADS=4 top-timing-budget``) ends at -6.7 ps in ``func``
and ``mbist`` (1,975 ends, all slice outputs to die pins, none through hold
buffers, the worst through a 47.3 ps port buffer on ``pb2_out_slot[9]``) and
meets in ``shift``. The hold at FF is +2.0 ps.

A sound credit in the views is therefore limited to the ``pb`` inputs, and
it would need the common-path spread of the finished tree, which the view
cannot know when the layout stages start. The outputs need the top's own
repair to meet the views, or budgets that count the launch from the slice
pin's late clock. Neither was done in this run.

The pin's spread in the budgets, and repair after hold
------------------------------------------------------

The hand-off budgets did credit the slice clock pin's spread twice, on
outputs, and on inputs they credited it once where no timer does. Take
``u_slice0/out_valid`` on the top of 5d2d4cb (``make handoff-budgets``,
mode ``func``, SS):

.. list-table::
   :header-rows: 1

   * - Quantity
     - ps
   * - Required time at the slice pin, in the top
     - 847.96
   * - Common-path credit already in it (top tree down to ``clkbuf_3_0__f``)
     - 23.6
   * - Clock at ``u_slice0/clk``, late and early
     - 202.83, 174.81
   * - Reference register after the pin, late and early
     - 267.58, 228.72
   * - Budget as the script gave it, from the pin's early clock
     - 363.9 (margin +26.1)
   * - Budget from the pin's late clock
     - 391.9 (margin -1.9)

The slice's register launches ``out_valid`` from the pin's late arrival
in a flat timer, and the required time already holds the credit for the
clock path that the pin shares with the top's reference register. Counting
the launch from the pin's early arrival credited the 28.0 ps spread again,
23.6 ps of it common path and 4.4 ps below the branch, which no timer
credits. Inputs had the mirror fault: a slice register captures them from
the pin's early arrival at setup and its late one at hold, and an input
delay that counts from a register gets no common-path credit, so the
budgets were lenient by the full spread there too. ``budgets.py`` now takes
the pin's late arrival for output ``-max`` and input ``-min`` and its early
one otherwise. The margins then match the top's slack in the budget views to
0.1 ps (``pb`` outputs -1.9 against -1.8, ``pb`` inputs 11.6 against 11.7,
``pb`` input minimum 1.9 against a hold slack of 1.9 at FF). For inputs
from a top register the budgets now give up the top's common-path credit,
which they cannot see, so they are on the safe side there. The committed
budgets of release 1.1 came from the script as it was. Going by that
layout's views (-12.8 ps on ``pb`` outputs, -3.9 ps on ``pb`` inputs), the
script as it is would give both groups negative margins there; that was not
run.

One leniency is left, in the views and the budgets alike. The slice's own
timer credits the clock path that a launching register shares with the
reference register against an output delay, which a flat timer does not:
15.6 ps on ``out_valid`` and ``in_ready``, 12.3 ps on ``out_slot[9]``, and
at most the reference register's own spread, 38.9 ps at SS. The slice's own
slack on these ports (95.7 to 163.4 ps at its budgets) covers it many
times, but the margins do not show it.

In the top's layout, global-route parasitics put the top's registers'
clock about 19 ps later than extraction does and the slice pins' 8 ps, so
the slice outputs to die pins read 12.3 ps of slack at global route and
-4.0 ps after extraction, while the placement estimate read -7.7 ps (the
routed top of the second run below). The runs, each ``make THREADS=4
top-routed top-timing-budget`` from the global route on 2026-12-23, the
first on the rebuilt top of 2df8b74:

.. list-table::
   :header-rows: 1

   * - Global route repair
     - Views, SS setup (``func``)
     - Failing ends
     - Views, FF hold
     - Model, SS setup and FF hold
   * - Setup margin 5, then hold (before)
     - -6.7
     - 1,975
     - 2.0
     - 7.0, 6.3
   * - Setup margin 25, then hold
     - -4.0
     - 819
     - 3.1
     - 16.1, 6.5
   * - Margin 5, hold, then setup on the placement estimate, all moves
     - -107.9
     - 374
     - 2.9
     - -65.6, 5.9
   * - The same, speed moves only (5d2d4cb)
     - -1.8
     - 8
     - 1.9
     - 8.5, 5.5

The third run gave back slack on long nets, which the placement estimate
reads short (12,261 cells sized down, 18,141 moved to a slower threshold).
``mbist`` matches ``func``, and ``shift`` meets in every run. On 5d2d4cb
``make flat-timing`` passed in every mode (setup +8.5 ps at SS, hold +6.4 ps
at FF) and ``make handoff-budgets`` wrote (``func``)::

    group          own max  given max  margin  own min  given min  margin
    pb_inputs      370      358.4      11.6    -25      -23.1      1.9
    pb_outputs     390      391.9      -1.9    0        25.0       25.0
    spine_inputs   470      408.7      61.3    0        12.1       12.1
    spine_outputs  575      544.7      30.3    0        27.7       27.7
    taken_outputs  600      513.7      86.3    0        30.2       30.2
    test_inputs    450      403.5      46.5    0        42.3       42.3
    test_outputs   450      429.8      20.2    0        92.0       92.0
    negative margins (mode, group and limit): 3

The script as it was gives 26.1 ps on ``pb`` outputs and 39.3 ps on ``pb``
inputs from the same files. ``make handoff`` itself stops at the spare
check, as this build has no spare cells.

What remains is -1.8 ps in the views (``func`` and ``mbist``) and -1.9 ps
of margin (-1.8 ps in ``shift``) on the eight handshake outputs,
``pbN_out_valid`` and ``pbN_in_ready``. Each passes the ``core_open`` AND gate
(``AND2x4_ASAP7_75t_SL``, 19.9 ps) and its port buffer (``BUFx6f_ASAP7_75t_SL``,
18.2 ps), both beside the pin, where the budgets leave 36.9 ps. The data
outputs, with the port buffer alone, meet. Closing the last 2 ps needs the
slice pins clocked a few ps earlier against the top's registers (the ``pb``
inputs have 11.6 ps to give), or no port buffer behind those gates. Neither
was done here: another size of the slices' leaf clock buffer only made the
pins later (probed on the routed top).
