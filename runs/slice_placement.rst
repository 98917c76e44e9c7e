Slice placement
===============

The slice was floorplanned for 62% utilization of the synthesized cells, taps
and banks: a core of 182.952 x 87.480 um (die 185.160 x 89.688 um), the eight
banks in one row across the middle in pairs of MY and R0 whose pins face a
14 um channel, processing-block pins on the north edge and spine pins on the
south edge. Flops were swapped to SDFH after the floorplan and stitched into
8 chains of 1,471 to 1,475 flops after global placement.

Timing is at SS with ideal clocks, 5% derates and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - snapshot during RTL work
     - -100
     - n/a
     - grant to bank read address through the table lookup
   * - lookup moved behind the grant register
     - +11.7
     - 0
     - ``s2i_valid`` to the egress head register
   * - e7b553a
     - -6.4
     - -8.5
     - ``out_ready`` to the egress count, then table to bank 6 address (-2.1)

The first layout showed the scheduler's entry lookup and selection in the same
cycle as the macro address, 100 ps over. The lookup now happens on the grant
edge with the selection registered before it, which cleared it. At e7b553a the
worst path starts at ``out_ready`` on the north edge and ends in the egress
count near the south edge, through a 4-bit adder. Precomputing the count
plus and minus one, so that ``out_ready`` only selects, is the next fix. The
miss is within the 5% (42 ps) that this stage allows.

Utilization after placement reads 66.1%, because placement adds about 2,700
port buffers, 511 tie buffers and repair buffers. The floorplan check holds
the floorplan figure to 62% and the placed figure to at most 68%.
