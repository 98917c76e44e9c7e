First whole sign-off of both levels
===================================

``signoff run signoff/rpk_slice.toml -j 6`` and ``signoff run
signoff/rpk_top.toml -j 4`` ran side by side on the top's first route (commit
b30bee6) and the slice under it, whose bank clock buffers already stood on the
strap stacks (the change that commit c2381c8 records), in every mode, into
``build/signoff/rpk_slice`` and ``build/signoff/rpk_top``. The runs found five
faults that were then mended or passed on the rebuilt layouts, and left three
open items at the top.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench (15 items), coverage (100% of lines and branches),
       mutants, gatesim (24 of 24 netlist runs, MBIST included), size, equiv,
       rtl, structure, crossings, placement, macros, grid, routing, parasitics,
       slack (54 of 54), corners, power, drc, lvs, exceptions, clocks (15 of
       15, after two hours), constrained (26 of 26), sdc (29 of 29), goals
   * - fail
     - electrical, 18 of 19: ``s2i_valid`` met logic with no port buffer
   * - open
     - ir: VDD passes; VSS 1.08% against 1.0%
   * - error
     - record: ``runs/signoff.csv`` has no row for the slice, since the run
       was not made with ``--record``
   * - not applicable
     - antenna (the kit has no antenna rules), frozen, rebuilt, levels (the
       slice holds no hardened block), faults

The verdict line::

    SIGNOFF FAIL rpk_slice (not signed off): 26 passed; failed: electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=44433 die_area_um2=16607 core_area_um2=16005 cell_area_um2=8958.7 wire_length_um=5.102e+05 power_mw=43.35 period_ns=0.83334 setup_slack_ns=0.020381 hold_slack_ns=0.007128 timed_endpoints=88579

Excerpts::

    FAIL  electrical   18 of 19 items passed, 2343 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s2i_valid
    OPEN  ir           1 of 2 items passed, 2472 s
            fail drop/VSS: 1.0771 % (at most 1), 7.54 mV at clkbuf_4_10__f_clk (51.678, 40.5)
    PASS  gatesim      24 of 24 items passed, 2753 s
    PASS  drc          3 of 3 items passed, 2783 s

Repair had removed the port buffer of ``s2i_valid`` where that gained slack.
The nets between ports and their buffers are now held (commit 4cf1e73), and
the rebuilt slice has a buffer on every port. The VSS drop sits at a clock
tree buffer at the end of a rail that a bank halo cuts 3.6 um past the last
strap, so the rail is fed from one side only. With the placement of the run
before the pins moved, the same grid read 0.59% and 0.60%, so the figure
depends on what lands at those rail ends. On the rebuilt slice of commit
4cf1e73, ``signoff run --only ir,electrical`` passes both: 0.79% on VDD, 0.82%
on VSS, and every port buffered (19 of 19). The rail ends by the bank halos
stay a weak spot; straps at the channel edges would end it and are not built
yet.

Top
---

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench (17 items), coverage, size, equiv, rtl, structure,
       placement, grid, power, macros, lvs, slack (63 of 63), corners
   * - fail
     - crossings (3 of 6), gatesim (0 of 24), electrical (15 of 19),
       parasitics (0 of 3), ir (0 of 2)
   * - not applicable
     - antenna, frozen, rebuilt

Excerpts::

    FAIL  crossings    3 of 6 items passed, 576 s
            fail unlisted/func: 1688 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_sync.u_second (axi_clk), core_reset (clk) to u_axil.write_waiting (axi_clk), ...
    FAIL  gatesim      0 of 24 items passed, 1508 s
            fail synth/test=workload: fails from seed1, seed2, seed3: %Error: slice_xbar.sv:57: Assertion failed in rpk_tb.dut.u_u_slice0.u_xbar.g_check[0]
    FAIL  electrical   15 of 19 items passed, 3475 s
            fail slew/func/SS: 1 pins over; worst u_core_clock_mux.u_mux/A2 0.346 ns (at most 0.32)
            fail port_buffers: 4948 ports meet logic with no buffer or pad between: axi_rst_n, pb0_in_data[0], ...
    FAIL  parasitics   0 of 3 items passed, 3479 s
            fail SS: 4908 of 87539 loaded nets have no or partial parasitics (unrouted or open?): pb0_in_data[0], ...
    FAIL  ir           0 of 2 items passed, 4246 s
            fail drop/VDD: 8.5489 % (at most 2), 59.8 mV at rebuffer25399 (249.318, 183.87)
            fail drop/VSS: 6.8477 % (at most 2), 47.9 mV at load_slew27253 (257.04, 92.34)

Causes and what followed:

- crossings: the configuration named neither the two reset pins nor the fixed
  phase of ``axi_clk`` and ``clk``. Both are now listed (``related_clocks`` and
  two reset crossings).
- gatesim: the top's netlist starts its reset flops at random, and the slices,
  simulated as RTL under it, had their assertions enabled whenever their clear
  read 0, which it did at time 0. The checks of every unit now arm after four
  cycles of reset (commit a61a03e, assertion logic only).
- electrical, slew: the select of the core clock mux, driven by ``test_mode``
  across the west arm. The muxes now stand at their pins (commit c50ee01).
- electrical, port buffers, and parasitics: the processing-block ports run
  from their die pin straight onto the slice pin in line with it. Die pin and
  slice pin overlap, so there is neither a buffer nor a wire between them,
  which sign-off counts as 4,916 unbuffered ports and 4,908 nets without
  parasitics. The other 32 unbuffered ports, ``axi_rst_n`` among them, meet
  top logic directly, since the top's flow buffers no port. These stay open:
  the processing-block pins need a layer or an offset of their own, and the
  other ports a buffer.
- ir: the worst drop lies along the bar's north edge beside the slices
  (y 180 to 186 um), 45 to 60 mV, while the rest of the bar stays within
  4 mV. Not diagnosed further yet.

On the final top of commit c50ee01 (with the slice of 4cf1e73),
``signoff run --only crossings,electrical,parasitics,gatesim`` passes
crossings (8 of 8) and gatesim (24 of 24, MBIST included, on both netlists),
and fails as before on the port buffers (4,946) and the processing-block nets
without parasitics (4,908). The clock mux's slew is gone, and one repair
buffer's input (``load_slew26060/A``) reads 0.3275 ns against 0.32 ns.

The top's whole run had not ended when this record was written: after
routing (6 of 6) it was still in drc and in the clocks check's audits, which
took two hours at the slice.
