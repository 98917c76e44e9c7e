Top clock trees and routing
===========================

The top now goes from placement through its clock trees, shift-mode repair,
global and detailed routing, fill, extraction and GDS (``make top-routed``, 8
threads). The first route is of commit b30bee6; the figures below are of
commit c50ee01, on the slice of commit 4cf1e73, unless a line names the first
route. The detailed route takes about four minutes and ends with no router
marker.

Clock trees
-----------

The slices stay on the core tree, whose builder counts each slice's own
insertion delay from its Liberty view (about 250 ps at SS), so the slice clock
pins are driven early, at 206 to 219 ps. The key queues are taken off before
the tree and hung on the register tree after it, as the banks are in the
slice. Two more steps follow, each with a chain of the tree's own buffer,
sized by measuring one stage first:

- The registers' branches wait 45 ps behind the branch to the slice pins. The
  slices' trees scale less from SS to FF than the top's, so a tree balanced at
  SS alone clocked the slice registers about 35 ps after the top's at FF, and
  the processing-block inputs, which run straight from a die pin to the slice
  pin in line with it, then failed hold by up to 9 ps. The hold buffers that
  repair put on them could only stand in the channel mouths, and global
  routing overflowed there (1,362 tracks, up to 213% at the south mouth).
- The AXI tree, 106 sinks, is delayed at its root to the core registers'
  arrival, since ``clk`` and ``axi_clk`` are timed as synchronous. Built alone
  it arrived at 132 ps against 495 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Late arrival at SS (ps)
   * - Core registers (11,950), mean
     - 497.1
   * - AXI registers (105), mean
     - 491.8
   * - Key queues (4), mean
     - 511.7
   * - Slice clock pins
     - 205.7 to 219.2

The AXI delay first measured its stage on one buffer right at the mux, which
is quicker than the rest, and overshot by 175 ps. It now measures on four and
closes 80% of the gap a round (132, 186, 447, 477, 492 ps).

With the lag alone, repair at global route still put hold buffers (for its
10 ps margin) on 145 processing-block outputs, and the detailed route left
1,018 markers by their die pins. The feedthroughs are therefore marked
untouchable, and with the lag they keep about 15 ps of hold at FF in both
directions. ``test_mode``, held by case
analysis in every mode, got no buffer from repair and reached 675 ps of slew.
One buffer by the die centre now drives the four slice pins. ``scan_en`` has a
tree of 657 buffers in 12 levels.

On the second route, shift hold missed by 41.7 ps at SS: the placer had put
the core clock mux by its loads, and ``test_clk``, which is only data in func,
reached it through 200 um and three weak repair buffers, 280 ps after it
reached the AXI mux. Each mux and its select inverter now stand in the row at
their clock pin, so the two trees see ``test_clk`` alike.

Routing
-------

Repair at global route first ran ``repair_design`` as the slice does. On the
first route it found 6,482 long wires, put 38,594 buffers on spine nets that
met their limits, and took setup from -82.8 to -151.7 ps (TNS -73 ns).
Global-route repair is now timing only: it takes setup from -100.0 ps to
-3.5 ps, with no overflow left, and the detailed route goes 18,980, 10,313,
8,398, 4,377, 2,783, 176, 0 violations.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func
     - +14.4
     - +170.9
     - +28.3
     - +10.3
   * - mbist
     - +14.4
     - +170.9
     - +28.3
     - +10.3
   * - shift
     - +477.0
     - +642.8
     - +28.3
     - +10.3

These are the flow's own figures, on its extraction, with the slices timed by
their views. The final netlist has 83,845 cells (6,580 taps), of which 12,056
are flops and 19,075 buffers; the whole block, with four slices of 66,246
cells, has about 349,000.

Flat timing
-----------

``make flat-timing`` on the same layout, with each slice's parasitics on its
instance:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, mbist
     - SS
     - -4.7 (2 endpoints)
     - +15.5
   * - func, mbist
     - FF
     - +146.7
     - -1.1 (2 endpoints)
   * - shift
     - SS
     - +477.0
     - +19.4
   * - shift
     - FF
     - +642.8
     - +0.6

The flat run counts the port budgets from the mean arrival over all
registers, the slices' 47,000 included, which lies earlier than the mean over
the top's own registers that the top's timing uses. The setup misses are
``scan_out[18]``, which slice 2's last scan flop drives in func against the
200 ps test budget, and ``ws_done_entry[1]``; the hold misses are
``pb1_in_data[223]`` and ``pb0_in_data[223]`` into the slices' ingress
registers. All 23,332 registers behind clock gates are timed in every mode,
and there is no unconstrained endpoint. The four misses are open items. On
the first route the flat run also missed hold by 3.6 ps in shift, on 33
endpoints; with the muxes at their pins that is gone.
