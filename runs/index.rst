Runs
====

One row for each run of the flow that decided something. Slack is at the SS
corner with 5% derates and 25 ps of setup uncertainty; before the clock tree it
is with ideal clocks and placement parasitics. Area is the placed standard-cell
area without macros. Each record below the table gives the paths and causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
   * - Slice placement
     - e7b553a
     - slice
     - placed
     - -6.4
     - -8.5
     - +17.2
     - not routed
     - not routed
     - 8,225
   * - Trial route A
     - 08:20 netlist
     - top
     - detailed route, stopped at 30 min
     - -68.1
     - -5,610
     - n/a
     - none
     - 1,239
     - n/a
   * - Trial route B
     - 08:20 netlist
     - top
     - detailed route
     - -47.9
     - -3,110
     - n/a
     - none
     - 1
     - n/a
   * - Trial route C
     - 08:20 netlist
     - top
     - detailed route
     - -66.8
     - -4,298
     - n/a
     - none
     - 1
     - n/a
   * - Trial route D
     - 08:20 netlist
     - top
     - detailed route
     - -53.6
     - -3,028
     - +0.7
     - none
     - 0
     - n/a
   * - CI build
     - 9a516bf
     - slice
     - placed
     - +46.0
     - 0
     - +16.2
     - not routed
     - not routed
     - 8,079
   * - CI build
     - 9a516bf
     - top
     - trial detailed route
     - +39.8
     - 0
     - +8.3
     - none
     - 0
     - 11,318
   * - Slice routed
     - f0d7f1c (RTL ddfa31e)
     - slice
     - GDS, whole sign-off
     - +32.4 (FF +126.5)
     - 0
     - +7.0 (FF)
     - 5 tracks
     - 0
     - n/a
   * - Slice routed, pins at the inner corner
     - 4cf1e73
     - slice
     - GDS
     - +21.6 (FF +121.0)
     - 0
     - +7.9 (FF)
     - 19 tracks at global route
     - 0
     - n/a
   * - Top first route
     - b30bee6
     - top
     - GDS, whole sign-off
     - +22.0 (FF +167.3)
     - 0
     - +10.0 (FF)
     - none
     - 0
     - n/a
   * - Top routed, muxes at their pins
     - c50ee01
     - top
     - GDS
     - +14.4 (FF +170.9)
     - 0
     - +10.3 (FF)
     - none
     - 0
     - n/a
   * - Top routed, new grid and port buffers
     - 2894893
     - top
     - GDS, whole sign-off
     - +13.2 (FF +171.1)
     - 0
     - +11.5 (FF)
     - none
     - 0
     - n/a
   * - Top with port buffer bands
     - 69b1a1e
     - top
     - GDS, sign-off with --only
     - +34.3 (FF +189.9)
     - 0
     - +10.6 (FF)
     - none
     - 0
     - n/a
   * - Slice grid at the halo ends
     - 0688956
     - slice
     - GDS, whole sign-off
     - +31.4 (FF +123.5)
     - 0
     - +6.3 (FF)
     - none
     - 0
     - n/a
   * - Top grid doubled
     - 5f8cbb4
     - top
     - GDS, sign-off with --only
     - +38.5 (FF +195.7)
     - 0
     - +9.0 (FF)
     - none
     - 0
     - n/a
   * - Budgets, attempt 1 (split only)
     - 10d5840 with the split
     - slice, top
     - GDS
     - slice +14.1, top +35.1
     - 0
     - slice +5.9, top +11.5 (FF)
     - none
     - 0, 0
     - 8,058 (slice, placed)
   * - 400/395 split, again
     - 10d5840 with the split of afee903
     - slice
     - detailed route, 698 markers; finish stopped
     - n/a
     - n/a
     - n/a
     - congestion 290
     - 698
     - 8,075 (placed)
   * - Budgets, attempt 2 (budget views and split)
     - 3dbf813 (its design files)
     - slice, top
     - GDS, whole runs with --record
     - slice +22.3, top +15.5
     - 0
     - slice +6.4, top +12.1 (FF)
     - none
     - 0, 0
     - 8,066 (slice, placed)
   * - Spares and decap, first top
     - 0c389da
     - slice, top
     - GDS
     - slice +18.3, top -39.9
     - top -955
     - slice +7.0, top +9.8 (FF)
     - none
     - 0, 0
     - n/a
   * - Hold ahead of setup at global route
     - d17db91
     - top
     - GDS
     - +23.0
     - 0
     - +8.8 (FF)
     - none
     - 0
     - n/a
   * - Handshake outputs at 420 ps
     - 74a16e9
     - slice
     - detailed route, 58 markers; finish stopped
     - n/a
     - n/a
     - n/a
     - 85 gcells in one column
     - 58
     - n/a
   * - Base layers and revision ECO of release 1.2
     - ab282a4
     - slice, top, released top
     - GDS, whole runs with --record
     - slice +18.3, top +18.4
     - 0
     - slice +7.0, top +6.0 (FF)
     - none
     - 0, 0, 0
     - n/a
   * - RTL mends and slice scan ends, new layouts
     - c7d4cad
     - slice, top, released top
     - GDS, whole runs with --record
     - slice +27.4, top +23.6
     - 0
     - slice +8.1, top +11.3 (FF)
     - none
     - 0, 0, 0
     - n/a
   * - Slice clock set against the top's registers
     - d862b01
     - top, released top (slice as c7d4cad)
     - GDS, whole runs with --record
     - slice +27.4, top +23.4
     - 0
     - slice +8.1, top +11.0 (FF)
     - none
     - 0, 0, 0
     - n/a

Records:

- First synthesis of both levels
- Slice placement
- Top placement and trial route, runs A to D
- Bench and mutants
- Clean build as CI runs it
- Slice clock tree, routing and first whole sign-off
- Top clock trees and routing
- First whole sign-off of both levels
- Top power grid and port buffers
- Whole sign-off of the final layouts
- Port buffer bands, one clock for both levels, and the doubled grid
- Both whole runs after a rebuild
- Release 1.0 runs
- Release 1.1 budgets
- Release 1.1 runs
- Release 1.2 base layers and revision
- Idle count, MBIST handshakes and slice scan ends: new layouts
- Slice clock set against the top's registers: budgets kept
