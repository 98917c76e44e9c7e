# Maconel-RPK

Maconel-RPK is the thread payload repacking crossbar of a GPU shader core.
After ray traversal it regroups the threads of four processing blocks by their
16-bit hit-shader key into new warps. Each processing block streams its warps
into a slice with eight 128x64 SRAM banks; the top assigns every active thread
a lane in a destination warp through a 32-entry directory, and the slices read
the records back out through a stage-1 crossbar and a stage-2 rotation between
slices to the processing block that owns the destination warp. The block is
built in ASAP7 for 1.2 GHz as four copies of the hardened slice `rpk_slice`
and the top `rpk_top`, with 36 SRAMs in all, MBIST and full scan.

![Routed top: the four slices at the corners, the key queues upright in the bar, the keep-out in the east arm](doc/images/top_routed.png)

**Status: release 1.2 built and recorded; its release run is still to be
made.** Release 1.2 gives both levels spare cell clusters, decap and a layout
revision in `ID` bits 7:0 on kept tie cells, and ends the flow in a scripted
ECO stage. The base layers carry revision 0x01; the released top is the base
top with revision 0x02 set by a metal-only ECO (`ID` reads 0x52504B02), and the
slices are the same in both. The top clocks each slice at a set time
against its own registers, so that every budget that it gives a slice lies
inside the slice's own. The layouts are those of the design files of d862b01
(the slice's are those of c7d4cad, unchanged; the top's clock stages changed
at e35db7b). The whole runs with `--record` on them ended in SIGNOFF PASS on
the slice (30 checks), on the released top (32 checks, the frozen check and
the lock among them) and on the base top (30 checks). One target is not met
after three attempts: the spare reach of 20 um does not hold in the channels
between slices, where 20 top clusters also reach in (*Open items*). The release
run from a clean clone with the lock beside it (`make signoff
SIGNOFF_FLAGS=--release`) has not been made, so release 1.1 (tag `v1.1`)
remains the last signed-off release.

## RTL freeze

The RTL was frozen at commit a61a03e. At that RTL, 62% utilization gives a
slice of 185.160 x 89.688 um. With two slice rows, a 96.024 um bar, an 11.976
um channel and a band of port buffer rows 4.05 um deep at the north and south
edges, the die is 396.768 x 283.500 um (ratio 1.3995, 112,484 um2); the
specification, Floorplan, Outlines, gives the derivation. One change has been
made since: the warp scheduler port got a gate flop of its own by the east
pins (commit 7912b4c), for flat timing's setup miss of 17.4 ps on the `ws_`
outputs. Release 1.2 added the layout revision in `ID` bits 7:0 (commit
890a3af), since the review of release 1.1 found that no metal-only change was
possible. Commit d9f30ee mended three faults that the bench now catches: a
new `IDLE_LIMIT` did not act on open entries, `COMPLETED` missed a report taken
on the edge at which MBIST starts, and `ws_drop_valid` fell for the test. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Targets and results

The figures are those of release 1.2: the base layers and the released top,
built from the design files of d862b01 with the flow's default threads, and
the whole runs with `--record` on those layouts (`runs/signoff.csv`). What is
not met or stays weak is listed under *Open items*.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV | routed, the flow's extraction: slice setup +27.4 ps at SS, hold +8.1 ps at FF; top (base and released alike) +23.4 ps and +11.0 ps in func and mbist. Sign-off's slack check: slice setup +31.5 ps, hold +7.7 ps; released top setup +29.6 ps, hold +10.5 ps; base top setup +29.6 ps, hold +10.5 ps | flow of d862b01; record runs on its layouts (`runs/signoff.csv`) |
| Sign-off | SIGNOFF PASS at both levels in every mode | slice: SIGNOFF PASS, 30 checks; released top: SIGNOFF PASS, 32 checks; base top: SIGNOFF PASS, 30 checks | record runs on the layouts of d862b01 |
| Flat timing across both levels | setup and hold in every mode at SS and FF | setup +23.4 ps at SS, hold +8.1 ps at FF, in func, mbist and shift; no unconstrained endpoint, all 23,332 gated registers timed | `make flat-timing` on the layouts of d862b01, both tops |
| Modes | func, shift, mbist | timed at both levels at SS and FF, routed and flat; shift: top +340.8 ps setup, +11.0 ps hold | flow of d862b01 |
| Port budgets | pb 330 ps, ws 420 ps, AXI4-Lite 830 ps, test 4 ns; inside the block, the slice's own | in the SDC of both levels; every budget that the top gives each slice, counted from the slice pin's clock as a flat timer takes it, lies inside the slice's own in every mode: pb inputs +2.7 ps at SS (+1.7 in shift) and +3.2 ps hold at FF, pb outputs +1.1 ps (+0.5 in shift), spine outputs +1.1 ps, the rest 12 ps or more; the slices' reference registers are clocked 12.7 to 13.3 ps after the top's at SS against a target of 12.5 ps; `make check-budgets` holds each margin to 0 | `views/rpk_slice/budgets/margins.txt` of d862b01 |
| Block throughput | one warp every 4 cycles | 4.000 cycles per warp | sign-off's bench in the record runs on the layouts of d862b01 |
| Slice throughput | one warp in 16 cycles | 16.000 cycles per warp | sign-off's bench in the record runs on the layouts of d862b01 |
| MBIST | all 36 macros, under 12,000 cycles | 2,582 cycles, on RTL and on the whole routed netlist of both tops, with and without delays | bench `mbist`; `make mbist-routed mbist-routed-sdf` on the layouts of d862b01 |
| Slice utilization | 62% at RTL freeze | 61.9% at floorplan, in the outline frozen at release 1.0; 65.1% placed without the spares, 65.8% with them, 87.5% routed with decap | target check and placement reports of d862b01 |
| Spare cells | clusters within 20 um of every site, none in halos, channels or the keep-out | slice: 70 clusters, 12.9 um at most; top: 218 clusters, 17.9 um at most outside the channels, up to 44.5 um in them (open); 20 top clusters reach into a channel, so `check-targets` fails (open; both in `signoff/pending`) | `check-targets` on the layouts of d862b01 |
| Channels between slices | at most 12 um | 11.98 um | target check of d862b01 |
| Die | rectangle, width 1.4 x height; slice at most 16,607 um2, top at most 113,000 um2 | slice 185.160 x 89.688 um (16,607 um2); top 396.768 x 283.500 um, ratio 1.400, 112,484 um2 | sign-off's goals in the record runs on the layouts of d862b01 |
| Process monitor keep-out | 24 x 24 um in the east arm | no cell and no signal wire inside | target check of d862b01 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice VDD 0.34%, VSS 0.36%; top VDD 1.21%, VSS 1.37%; in total VDD 1.55%, VSS 1.73% | sign-off's ir check in the record runs on the layouts of d862b01; `check-targets` there |
| Scan | 8 chains per level, at most 1,600 flops | 40 chains of 1,471 to 1,507 flops, all shift in a netlist simulation of both tops; each slice chain starts and ends by the slice's scan pins; spare flops on no chain | `check-targets`, `scan-top` on the layouts of d862b01 |
| Coverage | at least 90% of lines and branches | slice 100% and 100%, top 99.4% and 99.5% | sign-off's coverage check in the record runs on the layouts of d862b01 |
| Flops | at most 12,800 per level | slice 11,796, top 12,057, without the spare flops (70 and 218) | synthesis of d862b01 |
| SLVT share | at most 35% of cells | slice 3.2%, top 12.9% (routed) | target check of d862b01 |
| Cells | slice about 58,000, top about 32,000 (plan) | sign-off's netlist: slice 44,324, top 59,508 (release RTL; the base 57,987) (synthesis), 236,804 logic cells in the block | sign-off's netlist figures in the record runs on the layouts of d862b01 |

## Release 1.2

Release 1.2 makes the block ready for metal-only changes and proves one. Its
design files are those of commit d862b01; later commits changed documents,
views and run records. What changed from release 1.1:

- RTL: `ID` bits 7:0 come from `rpk_revision`, a tie-high and a tie-low cell
  for each bit (`LAYOUT_REVISION`, default 0x02). Each open directory entry
  counts its idle cycles and compares them with the present `IDLE_LIMIT`, a
  report taken on `ws_done` on the edge at which MBIST starts is counted in
  `COMPLETED`, and `ws_drop_valid` stays up across MBIST until taken
  (d9f30ee). The bench's `directory`, `mbist` and `mbist_traffic` runs check
  these three.
- Spare clusters at both levels (70 in each slice, 218 at the top, 14 cells
  each, off the scan chains), decap before the detailed route (18,229 cells in
  a slice, 88,849 at the top), and the revision cells in side-by-side pairs
  (specification, Floorplan).
- The slice's scan chains start and end at the east end of their band, by the
  scan pins.
- A timing ECO as the last routing stage of each level (`5_3_eco`, `7_3_eco`;
  nothing missed at either level in the build of d862b01), and the revision ECO
  (`make top-eco`): the base top synthesized with revision 0x01 is rewired to
  0x02 by moving two nets between tie cells. The frozen check of the released
  top found 0 cells added, removed, resized or moved and 2 nets rerouted, with
  the base layers, placement, clock tree, ports, pins, outline and V7 to M9
  unchanged; its fault, the ECO with one base cell moved, fails it. Both ECO
  stages run in the build of d862b01, so no ECO script or patch in the tree is
  out of use.
- The slices clocked at a set time: each slice pin of the top has a driver of
  its own, with stages where needed, sized in the clock tree stage and again
  on the routed top (`7_3_clock`) so that the slice's reference register lies
  12.5 ps after the top's at SS; every slice budget is then met. `make
  check-budgets` fails when a budget margin falls below 0, or below the floor
  that an open item in `signoff/pending` gives it; its bad case is the
  margins of c7d4cad against the floors given before them.
- Hold repair ahead of setup repair at the top's global route, and a second
  setup pass there. The hand-off budgets now count from the slice pin's late
  clock where a flat timer does, which showed that release 1.1's margins had
  been lenient by the pin's spread.
- `COMPLETED` bit 20 is caught by an extra bench, `rpk_count_tb`, except at a
  release (specification, Verification).

| Run | Result | Record |
|---|---|---|
| Slice, `signoff run --record` | SIGNOFF PASS, 30 checks; setup +31.5 ps, hold +7.7 ps, IR 0.34%/0.36%, 43.82 mW | `runs/signoff.csv` |
| Released top, `signoff run --record` | SIGNOFF PASS, 32 checks (frozen 11 of 11, lock 2 of 2, rebuilt 19 of 19, faults 6 of 6); setup +29.6 ps, hold +10.5 ps, IR 1.21%/1.37%, 250.3 mW; mutants 2 of 2 items | `runs/signoff.csv` |
| Base top, `signoff run --record` | SIGNOFF PASS, 30 checks (revision 0x01; no frozen or rebuilt check, since the base is not handed off); setup +29.6 ps, hold +10.5 ps, IR 1.21%/1.37%, 250.3 mW; mutants 30 of 30 | `runs/signoff.csv` |
| Project checks, both tops | flat timing, scan shift (40 chains), MBIST of the routed netlist with and without delays and its bad case pass; the hand-off budget check passes; `check-targets` fails on the spare placement of the top (*Open items*) | `make` on the layouts of d862b01 |
| Release run from a clean clone | not run | |

The runs are recorded in `runs/`, *Release 1.2 base layers and revision*, and
the notes in *Maconel-RPK release notes* and *Maconel-RPK hand-off*. Release
1.1 (tag `v1.1`, design files of ad42a29) and release 1.0 (tag `v1.0`) are
described in the release notes.

## Building and testing

The test command, which CI runs:

    make -j 2 ci

It needs the machine's design tools and the sign-off command `signoff`, which
judges what the project builds. Which tool runs each step, and their versions,
is in `tools/README.rst`. Results go to `build/`, which is best made a link to
a cache folder. `make ci` runs, at both levels, `signoff lock` and sign-off's
design, bench, mutant and coverage checks; the flow to GDS; the flow's slack
after routing at SS and FF against `signoff/pending`; `signoff run --early` on
each placed level; and then the project's checks of the routed levels, each
with a deliberately bad case that must fail.

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | sign-off's bench, mutant and coverage checks at both levels |
| `make slice`, `make top` | each level through placement, with its timing and pictures |
| `make slice-routed`, `make top-routed` | each level to GDS, with routed timing in every mode; `make top-routed` builds the base layers (layout revision 0x01) in `build/top` |
| `make top-eco` | the released top: the base top's revision set to 0x02 by a metal-only ECO (`ECO_REVISION` for another), with its GDS, routed timing and the release RTL's synthesis, in `build/top_eco` |
| `make eco-timing-demo` | the flow's timing ECO stage on a copy of the routed slice that asks for 9 ps of hold slack at FF, in `build/eco_demo` |
| `make check-slack` | the flow's slack against `signoff/pending` |
| `make check-budgets`, `make check-budgets-bad` | the committed hand-off budgets (`views/rpk_slice/budgets/margins.txt`): every margin at least 0, or at least the floor that the row `budget_margins` of `signoff/pending` gives; the bad case, the margins of c7d4cad against the floors given before them, must fail in its three pb input rows |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS and the released top, flat timing and the hand-off views, then the whole sign-off of the slice, of the base top (`rpk_top_base`) and of the released top (`rpk_top`), and for both tops the target, scan and flat timing checks and the MBIST simulation of the routed netlist with and without delays; `SIGNOFF_FLAGS` passes options to both whole runs (`--release` for a release, which compares its figures with `runs/signoff.csv` and cannot write them) and `SIGNOFF_JOBS` their core count |
| `make handoff` | for each level the database, GDS (the top's with the slices in it), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC per mode, chain map and spare cell list; each slice's budgets as the top gives them; flat timing reports; a manifest with checksums and the commit, in `build/handoff` |
| `make handoff-views` | copies the text views (LEF, SDC, chain maps, spare cell lists, budgets, manifest) into `views/`, which sign-off's rebuilt check compares with a fresh hand-off; the Liberty views are left out, since each is 6.8 to 7.1 MB at the slice and 13.1 to 13.2 MB at the top, more than the few MB a committed view may have, and the manifest holds their checksums |

The project's own checks of the routed levels (`make routed-checks`). The
top's checks read its final folder `TOP_FINAL`, the released top in
`build/top_eco` unless given; `make TOP_FINAL=build/top TARGET` runs them on
the base layers, with results in folders whose names end in `_base`.

| Target | What it checks |
|---|---|
| `check-layout-slice`, `check-layout-top` | no unconstrained endpoint in any mode, no SDC query that matches nothing, no illegal macro, no supply pin off VDD or VSS, no unrouted net, no router marker |
| `scan-top` | a shift simulation of the routed netlists through all 40 chains |
| `fourstate-slice`, `fourstate-top` | no control output unknown after reset, in a four-state netlist simulation |
| `flat-timing` | both levels flat, each slice's parasitics on its instance, setup and hold in every mode at SS and FF |
| `check-targets` | utilization, channels, keep-out, pin sides, macro orientation, chains, routing layers, SLVT share and the IR split; on the routed levels also the spare cell clusters (content, tied inputs, open outputs, none in a macro halo, slice channel or the keep-out, every row site within 20 um of one) |
| `equiv-slice`, `equiv-top` | the last netlist of each level proved equal to the RTL |
| `clock-report` | skew and insertion delay at each level and across the levels |
| `mbist-routed`, `mbist-routed-bad` | MBIST of the whole routed netlist through AXI4-Lite, each macro's result, faults in each slice and in the key queues, traffic after the test; a tied fail bit and a tied data bit must fail |
| `mbist-routed-sdf`, `mbist-timed-bad` | the same with delays written from the routed parasitics at SS and at FF; the SS delays on a 600 ps clock must fail (in `make signoff`, not in CI, about 11 minutes) |
| `check-rails` | every rail piece of the slice reaches an M5 strap within half the strap pitch |

## Sign-off

The top's levels check needs the slice's own whole run to say PASS on the
same GDS and RTL, and reads that report when the top's run starts. Every
input of the slice's report counts, the top's RTL and the testbench too. So
the slice's run comes first, on the final RTL and bench, and the top's run
starts only once it has passed, with the slice's report left in
`build/signoff/rpk_slice`. The top's ir check reads the slices' power from that
report as well: a top run that starts while the slice's run is going counts
the slices at no power. `make signoff` keeps this order.

For release 1.2 the slice runs first, then the base top (`rpk_top_base`,
design `designs/rpk_top_base.json`, which sets the revision 0x01) and the
released top (`rpk_top`, with its frozen check against the base's routed DEF).
The whole runs with `--record` on the layouts of d862b01 wrote
`runs/signoff.csv`; excerpts are in `runs/`, *Slice clock set against the top's
registers: budgets kept*. A release run compares its figures with that file and allows no
open item, so it cannot pass while `signoff/pending` has a row; it has not
been run for 1.2. The release runs of 1.1 are in `runs/`, *Release 1.1 runs*.

## Open items

`signoff/pending` lists the misses of the project's own checks and targets:
the spare reach in the channels and the spare placement at the top. What is still open or weak:

| Item | Figure | Run |
|---|---|---|
| Slice budget margins | every group met, the narrowest pb outputs and spine outputs at +1.1 ps (+0.5 ps for pb outputs in shift); the slices' offset is set by sizing their clock drivers, and a top that clocks them otherwise moves the split between pb inputs and outputs | `views/rpk_slice/budgets/margins.txt` of d862b01 |
| Spare reach in the channels | the channels take no cluster, so their rows lie up to 44.5 um from one (17.9 um elsewhere at the top, 12.9 um in the slice) | `check-targets` of d862b01 (`signoff/pending`) |
| Spare clusters at the channel ends | 20 of the top's 218 clusters reach into a channel after legalization; `check-targets` fails on them (`signoff/pending`) | `check-targets` of d862b01 |
| Release run | `make signoff SIGNOFF_FLAGS=--release` from a clean clone with the lock beside it was not run for 1.2 | |
| Surviving mutants | the slice's `tk_slot` in an idle cycle; the top's `COMPLETED` bit 20 is caught only by the extra bench, which does not count at a release | mutant checks of the record runs |
| MBIST with delays | no OCV or clock uncertainty in the delays, and the memories have one typical delay at both corners | `make mbist-routed-sdf` |
| Reset crossing into `u_ws_gate` | listed as scheme other, on its reason; sign-off prints it as listed and does not verify it; the bench's `core_reset` and `mbist_traffic` runs test the assertion and the opening | crossings check of the record runs |
| West and east pin positions | placed by the pin placer from the netlist at each layout, so they can move with each layout; the hand-off notes give them | `views/rpk_top/rpk_top.lef` of d862b01 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and macro simulation models |
| `constraints/` | SDC of both levels for `func`, `shift` and `mbist` |
| `flow/` | layout scripts of each level and their make rules |
| `tools/` | tool commands, synthesis and equivalence scripts, tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks and the generators of their bad cases |
