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

**Status: release 1.1, signed off at both levels.** Release 1.1 keeps the
RTL and every block-level target of release 1.0 and makes the top keep the
slice's own port budgets: the hand-off budgets show no negative margin in any
group, mode or limit, for all four slices (the least 15.6 ps, at the
processing-block outputs). On commit ad42a29, in a fresh clone with an empty
build folder, `make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release` rebuilt
both levels and ran `signoff run --release`, which ended in SIGNOFF PASS on
the slice (30 checks) and then on the top (31 checks), every mode at both
levels. Flat timing of both levels closes in func, shift and mbist at SS and
FF, and the MBIST simulation of the whole routed netlist passes with and
without delays. The release is described below (*Release 1.1*) and in
*Maconel-RPK release notes*; the runs are recorded in `runs/` (*Release 1.1
budgets*, *Release 1.1 runs*).

## RTL freeze

The RTL was frozen at commit a61a03e. At that RTL, 62% utilization gives a
slice of 185.160 x 89.688 um. With two slice rows, a 96.024 um bar, an 11.976
um channel and a band of port buffer rows 4.05 um deep at the north and south
edges, the die is 396.768 x 283.500 um (ratio 1.3995, 112,484 um2); the
specification, Floorplan, Outlines, gives the derivation. One change has been
made since: the warp scheduler port got a gate flop of its own by the east
pins (commit 7912b4c), for flat timing's setup miss of 17.4 ps on the `ws_`
outputs. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

Every target below is met; what stays open or weak is listed under *Open
items* (two surviving mutants, MBIST delays without OCV, the reset crossing
into `u_ws_gate` taken on its reason, the west and east pins that follow the
netlist). The record runs are the whole runs with `--record` in `make signoff`
on 3dbf813; the release runs are `make signoff SIGNOFF_FLAGS=--release` on
ad42a29 (the same design files) from an empty build folder.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV | routed, the flow's extraction: slice setup +22.3 ps at SS, hold +6.4 ps at FF; top setup +15.5 ps at SS, hold +12.1 ps at FF, in func and mbist. Sign-off's slack check at its own extraction: slice 54 of 54 items, setup +25.0 ps, hold +5.4 ps; top setup +29.4 ps, hold +11.2 ps | flow of 3dbf813; record runs on 3dbf813 (`runs/signoff.csv`) |
| Sign-off | SIGNOFF PASS at both levels in every mode | slice: SIGNOFF PASS, 30 checks; top: SIGNOFF PASS, 31 checks, both with `--release` | release runs on ad42a29 (`runs/`, *Release 1.1 runs*) |
| Flat timing across both levels | setup and hold in every mode at SS and FF | setup +14.2 ps at SS, hold +6.4 ps at FF, in func, mbist and shift; no unconstrained endpoint, all 23,332 gated registers timed | `make flat-timing` in the release's `make signoff` on ad42a29 |
| Modes | func, shift, mbist | timed at both levels at SS and FF, routed and flat; shift: top +550.8 ps setup, +12.1 ps hold | flow of 3dbf813 |
| Port budgets | pb 330 ps, ws 420 ps, AXI4-Lite 830 ps, test 4 ns; inside the block, the slice's own | in the SDC of both levels; the budgets that the top gives each slice lie inside the slice's own in every group and mode, the least margin 15.6 ps (pb outputs, max at SS) and 28.4 ps at a minimum (pb inputs, at FF) | hand-off budgets of 3dbf813, `views/rpk_slice/budgets/margins.txt` |
| Block throughput | one warp every 4 cycles | 4.000 cycles per warp | bench `workload`, a61a03e |
| Slice throughput | one warp in 16 cycles | 16.000 cycles per warp | bench `workload`, a61a03e |
| MBIST | all 36 macros, under 12,000 cycles | 2,582 cycles, on RTL and on the whole routed netlist | bench `mbist`; `make mbist-routed` on the netlists of 3dbf813 |
| Slice utilization | 62% at RTL freeze | 61.9% at floorplan, in the outline frozen at release 1.0 | target check of 3dbf813 |
| Channels between slices | at most 12 um | 11.98 um | target check of 3dbf813 |
| Die | rectangle, width 1.4 x height; slice at most 16,607 um2, top at most 113,000 um2 | slice 185.160 x 89.688 um (16,607 um2); top 396.768 x 283.500 um, ratio 1.3995, 112,484 um2 | floorplan of 3dbf813; sign-off's goals in the record runs on 3dbf813 |
| Process monitor keep-out | 24 x 24 um in the east arm | no cell and no signal wire inside | target check of 3dbf813 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice VDD 0.40%, VSS 0.34%. Top with each slice's 43.76 mW counted: VDD 1.20%, VSS 1.37%; in total VDD 1.60%, VSS 1.71% | sign-off's ir check in the record runs on 3dbf813; `check-targets` |
| Scan | 8 chains per level, at most 1,600 flops | 40 chains of 1,471 to 1,507 flops, all shift in a netlist simulation; chain map in `views/` | `check-targets`, `scan-top` and `make handoff` of 3dbf813 |
| Coverage | at least 90% of lines and branches | lines and branches: slice 100% and 100%, top 99.4% and 99.5% | sign-off's coverage check in the clean CI run of f6fe99f (RTL of a61a03e) |
| Flops | at most 12,800 per level | slice 11,796, top 12,056 | synthesis of 7912b4c |
| SLVT share | at most 35% of cells | slice 6.0%, top 16.0% (routed) | target check of 3dbf813 |
| Cells | slice about 58,000, top about 32,000 (plan) | synthesis: slice 44,441, top 57,866; the specification, Area, explains the difference by unit | synthesis of 7912b4c |

## Release 1.1

Release 1.1 is tagged `v1.1`, on the commit that records its runs; the design
files are those of commit ad42a29, on which the release runs were made (the
record runs ran on 3dbf813, whose design files are the same but for the form
of one make rule). What changed from release 1.0: the slice's budgets were
re-split from what the routed top takes, with a minimum of -25 ps at the
processing-block inputs so that the slice meets hold there itself; the top's
layout stages time each slice by a budget view of its abstract, so that repair
keeps the budgets; the hand-off budgets take minimum delays at FF; the slice's
outline is frozen at that of release 1.0. Both layouts are new; the RTL, the
block's budgets and every target are as in 1.0. The runs that decided the
split are in `runs/`, *Release 1.1 budgets*, and the notes in *Maconel-RPK
release notes*.

| Target | Figure | Run |
|---|---|---|
| Sign-off | SIGNOFF PASS, `--release`: slice 30 checks, top 31 checks | release runs on ad42a29 |
| Slice budgets kept by the top | no negative margin in any group, mode or limit; least margins 15.6 ps at a maximum (pb outputs, SS) and 28.4 ps at a minimum (pb inputs, FF) | `margins.txt` of `make handoff` in the release's `make signoff` on ad42a29 |
| Core clock, 833 ps | sign-off's slack: slice setup +25.0 ps, hold +5.4 ps; top setup +29.4 ps, hold +11.2 ps | release runs on ad42a29 (compared with the record of 3dbf813) |
| Flat timing, func, shift and mbist at SS and FF | setup +14.2 ps, hold +6.4 ps | `make flat-timing` in the release's `make signoff` on ad42a29 |
| Throughput | one warp every 4.000 cycles; 16.000 cycles per slice warp | sign-off's bench in the release runs on ad42a29 |
| MBIST, under 12,000 cycles | 2,582 cycles, on RTL and on the whole routed netlist with and without delays | `make mbist-routed`, `mbist-routed-sdf` in the release's `make signoff` on ad42a29 |
| Die, top at most 113,000 um2, slice at most 16,607 um2 | 112,484 um2 (396.768 x 283.500 um, ratio 1.400); slice 16,607 um2 | sign-off's goals in the release runs on ad42a29 |
| Static IR drop, 3% (slice 1.0%, top 2.0%) | worse rail VSS: slice 0.34%, top 1.37%, total 1.71% | sign-off's ir check in the release runs on ad42a29; `check-targets` there |
| Power at TT on the workload | top 251.0 mW with each slice at 43.76 mW | sign-off's power check in the release runs on ad42a29 |
| Scan, 8 chains per level of at most 1,600 flops | 40 chains of 1,471 to 1,507 flops; all shift | `check-targets`, `scan-top` in the release's `make signoff` on ad42a29 |
| Coverage, at least 90% | slice 100% lines and branches; top 99.4% and 99.5% | sign-off's coverage in the release runs on ad42a29 |
| Cells | 234,798 logic cells in all (four slices of 44,281 and the top's 57,674); the specification, Area, gives the reasons against the plan | sign-off's levels figure in the release runs on ad42a29 |

Closed in this release: the budgets that the top gives the slices, which in
release 1.0 exceeded the slice's own at the processing-block inputs (17.2 ps,
and 5.1 ps at a minimum at FF), spine inputs (5.2 ps), spine outputs (9.5 ps)
and `scan_en` in shift (684 ps). Open: the items under *Open items* below.

Release 1.0 (tag `v1.0`, design files of 2ee912b) is described in
*Maconel-RPK release notes* and `runs/`, *Release 1.0 runs*.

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

The release runs, `signoff run --release` at both levels in `make signoff` on
commit ad42a29 in a fresh clone with an empty build folder, end in SIGNOFF
PASS: the slice in 20 minutes with 30 checks, the top in 75 minutes with
31 checks, at `-j 14`. A release run compares its figures with
`runs/signoff.csv` (the record check) and allows no open item; the figures
were written by the whole runs with `--record` on 3dbf813 (slice 30 checks,
top 31). The clone of the release runs had no lock folder beside it, so their
lock check was not applicable; `signoff lock` in that clone then ended in LOCK
PASS, and the record runs passed their lock check. Excerpts of both reports
are in `runs/`, *Release 1.1 runs*.

## Open items

`signoff/pending` is empty, and both release runs pass. What is still open or
weak:

| Item | Figure | Run |
|---|---|---|
| Surviving mutants | the top's `COMPLETED` bit 20 and the slice's `tk_slot` in an idle cycle, each with its reason in the specification, Verification | mutant runs of 84df611 |
| MBIST with delays | no OCV or clock uncertainty in the delays, and the memories have one typical delay at both corners | `make mbist-routed-sdf` |
| Reset crossing into `u_ws_gate` | listed as scheme other, on its reason; sign-off prints it as listed and does not verify it; the bench's `core_reset` and `mbist_traffic` runs test the assertion and the opening | crossings check of the release run, `signoff/rpk_top.toml` |
| West and east pin positions | placed by the pin placer from the netlist at each layout, so they moved between releases 1.0 and 1.1 (north and south pins and the slices did not); the hand-off notes give them | `views/rpk_top/rpk_top.lef` of 3dbf813 |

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
