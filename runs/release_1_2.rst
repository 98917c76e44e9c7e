Release 1.2 base layers and revision
====================================

Release 1.2 gives both levels spare cell clusters, decap and a layout
revision in ``ID`` bits 7:0 that a metal-only change can set, and a flow that
ends in a scripted ECO stage. The base layers are built with revision 0x01,
and the released top is the base top with revision 0x02 set by a metal-only
ECO. The runs below were made on 2026-12-23, with the flow's default of 8
threads unless given.

Spares and decap, and hold ahead of setup at global route
---------------------------------------------------------

The first build with the spare clusters (added after global placement) and
decap (added before the detailed route) met at the slice, +18.3 ps setup at
SS and +7.0 ps hold at FF, against +22.3 and +6.4 ps in release 1.1. The top
missed setup by 39.9 ps at SS in ``func`` and ``mbist`` (TNS -955 ps) on
paths that touch no spare cell::

    u_slice3/s2o_data[101] -> u_xbar.s2i_data[677]   -39.9 ps
    ws_done_ready -> u_ws.taken_report                 -32.2 ps

The global route log gave the cause. Hold missed by 6.1 ps at global route,
before any repair, and the setup repair was then taken back whole::

    [INFO RSZ-9930] The repair is taken back (WNS -32.312, TNS -84220.2,
    area +8.3%): it cost hold slack.

so the top left global route at -150.1 ps, where release 1.1 had left it at
-22.0 ps. With a hold repair ahead of the setup repair as well as after it
(``flow/top/route_global.tcl``, d17db91), the setup repair stood (-150.1 to
-32.4 ps at global route), and the routed top met with +23.0 ps setup at SS
and +8.8 ps hold at FF, shift +294.8 and +9.3 ps, with no router marker.

The budgets, counted soundly
----------------------------

The hand-off budgets had credited the slice clock pin's spread twice on
outputs and once on inputs where no timer does (*Release 1.1 budgets*, The
pin's spread in the budgets, and repair after hold). With ``budgets.py``
fixed, the margins follow the top's slack in the budget views, and a margin of
zero or more in every group became a real target for the top's layout. Three
attempts were made on it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1. A second setup repair at global route, on the placement estimate and
       with speed-up moves only (5d2d4cb)
     - Budget views -6.7 to -1.8 ps on the top of 2df8b74 (no spares), the
       rest on eight handshake outputs (``pbN_out_valid``, ``pbN_in_ready``),
       which pass the top's ``core_open`` gate and a port buffer that are
       already the fastest cells
   * - 2. Those two slice outputs given 420 ps at the top instead of 390
       (74a16e9)
     - The slice synthesized to a netlist whose global route overflowed in
       one gcell column at the pin edge of bank 5 (85 items at x 119.1 to
       119.7 um) and whose detailed route left 58 markers there, as the
       400/395 split of release 1.1 had. Reverted.
   * - 3. The top's timing ECO stage in the budget views (ab282a4)
     - -4.8 ps at SS in the ECO's own timing, and the repair found no move
       (0 cells new or resized): the failing paths have the fastest cells

The best figure stands on the base layers of ab282a4 (``make handoff``,
``views/rpk_slice/budgets/margins.txt``), in ``func`` and ``mbist``:

.. list-table::
   :header-rows: 1

   * - Group
     - Margin, max at SS
     - Margin, min at FF
     - Worst port
   * - ``pb`` inputs
     - -0.7 ps
     - +0.6 ps
     - ``u_slice3/in_key[39]``
   * - ``pb`` outputs
     - -6.9 ps
     - +30.9 ps
     - ``u_slice0/out_valid``
   * - spine inputs
     - +47.6 ps
     - +3.3 ps
     - ``u_slice2/s2i_data[38]``
   * - spine outputs
     - +38.4 ps
     - +30.1 ps
     - ``u_slice0/s2o_data[149]``

What limits it is the handshake outputs' gate and port buffer at the top,
and a slice that does not route when those outputs get more of the cycle
at the top. Flat timing across both levels passes in every mode (setup
+18.4 ps at SS, hold +7.0 ps at FF), on the slices' own slack. The margins of
release 1.1, computed as the script was then, were lenient by the spread, so
the two releases' margins cannot be compared line by line.

The revision ECO
----------------

``make top-eco`` on the base top moved the nets of bits 0 and 1 from one tie
cell of their pair to the other and routed them again::

    bit 0: 1 to 0, net _09845_ from u_revision.g_bit[0].u_high/H to u_revision.g_bit[0].u_low/L
    bit 1: 0 to 1, net _10268_ from u_revision.g_bit[1].u_low/L to u_revision.g_bit[1].u_high/H
    revision 0x01 to 0x02, 2 nets rerouted

The first run stopped because the tie cells are dont_touch (ODB-0370); the
ECO now lifts that for the swap and sets it again. The router left no
marker, and the routed timing of every mode and corner equals the base's
(``func`` +18.4 ps setup at SS, +6.0 ps hold at FF).

Record runs
-----------

Each level ran whole with ``--record`` on the layouts of ab282a4 (``-j 14``
for the slice and the released top, ``-j 8`` for the base top, which ran
beside the released top's last hour). The slice first::

    SIGNOFF PASS rpk_slice: 30 passed; not applicable: frozen, antenna, levels, record
    setup_slack_ns=0.020017 hold_slack_ns=0.006888 power_mw=43.969

Then the released top, with the slice's report in place::

    PASS  frozen       11 of 11 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2
    PASS  faults       6 of 6 items passed
          eco_moved_cell caught by frozen:base_layers
    PASS  mutants      30 of 30 caught, control 20 of 20
    SIGNOFF PASS rpk_top: 32 passed; not applicable: antenna, record
    setup_slack_ns=0.03142 hold_slack_ns=0.001073 power_mw=251.4

The released top's least hold slack, +1.1 ps at FF in ``shift``, is on
``scan_in[39]`` to a scan input of ``u_xbar``, a die-pin path with its port
budget. IR drop: slice 0.36% and 0.35%, top 1.21% and 1.38% (VDD, VSS).

The base top, on the same slice report::

    SIGNOFF PASS rpk_top_base: 30 passed; not applicable: frozen, antenna, rebuilt, record
    setup_slack_ns=0.03142 hold_slack_ns=0.001073 power_mw=251.4

Its slack, IR drop and power equal the released top's, as the two layouts
differ only in the two revision nets.

The project's checks of both tops, on the same layouts: flat timing passes
in every mode (setup +18.4 ps, hold +7.0 ps), the scan shift simulation
passes 40 of 40 chains, and the MBIST simulation of the routed netlist passes
with and without delays, with ``ID`` read at each top's revision, and fails
its bad cases. ``check-targets`` fails on the top's spare placement: 20
clusters added at the ends of the slice channels, in the port buffer bands,
reach one row (0.27 um) into a channel after legalization. Every other target
there passes, the spare reach outside the channels among them (slice 13.0
um, top 17.6 um). This stands in ``signoff/pending``. The fix is in the
placement script, which holds the clusters' centres out of the channels but
not their legalized cells, and needs a new base layout.

Not run
-------

A release run from a clean clone with the lock beside it (``make signoff
SIGNOFF_FLAGS=--release``) was not started in this session, and it cannot
pass while ``signoff/pending`` has a row.
