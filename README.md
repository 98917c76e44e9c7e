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

**Status: not signed off.** Both levels are routed to GDS with no router
violation. The slice's whole sign-off in every mode has run to its end, and
the top's had run through routing, its last checks (drc and the clocks audits)
still going, when this was written. Neither says SIGNOFF PASS. The misses that
are known are listed with their figures in `signoff/pending`, and the runs are
recorded in `runs/` (*First whole sign-off of both levels*).

## RTL freeze

The RTL is frozen at commit a61a03e. At that RTL, 62% utilization gives a
slice of 185.160 x 89.688 um, and with two slice rows, a 96.552 um bar and
11.976 um channels the die is 386.328 x 275.928 um (ratio 1.4001); the
specification, Floorplan, Outlines, gives the derivation. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV | routed, the flow's extraction: slice setup +21.6 ps at SS, hold +7.9 ps at FF; top setup +14.4 ps at SS, hold +10.3 ps at FF, in func and mbist. Flat across both levels: setup -4.7 ps and hold -1.1 ps on two endpoints each (open) | flow and flat timing of c50ee01 |
| Modes | func, shift, mbist | timed at both levels at SS and FF, routed and flat; shift: top +477.0 ps setup, +10.3 ps hold | flow of c50ee01 |
| Port budgets | pb 330 ps, ws 420 ps, AXI4-Lite 830 ps, test 4 ns | in the SDC of both levels; no unconstrained endpoint in any mode | layout check of c50ee01 |
| Block throughput | one warp every 4 cycles | 4.000 cycles per warp | bench `workload`, a61a03e |
| Slice throughput | one warp in 16 cycles | 16.000 cycles per warp | bench `workload`, a61a03e |
| MBIST | all 36 macros, under 12,000 cycles | 2,582 cycles; passes in sign-off's gate-level runs of both levels | bench `mbist`, a61a03e; gate-level runs of the slice of b30bee6 and the top of c50ee01 |
| Slice utilization | 62% at RTL freeze | 61.9% at floorplan, 71.3% routed | target check of c50ee01 |
| Channels between slices | at most 12 um | 11.98 um | target check of c50ee01 |
| Die | rectangle, width 1.4 x height | 386.328 x 275.928 um, ratio 1.4001 | target check of c50ee01 |
| Process monitor keep-out | 24 x 24 um in the east arm | no cell and no signal wire inside | target check of c50ee01 |
| SLVT share | at most 35% of cells | slice 3.5%, top 10.3% | target check of c50ee01 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice VDD 0.79%, VSS 0.82% on the final slice (1.08% on VSS on the slice of the first whole run); top VDD 7.80%, VSS 5.08% (open) | sign-off's ir check on the slice of 4cf1e73 and on the top of c50ee01 |
| Scan | 8 chains per level, at most 1,600 flops | slice 1,471 to 1,475; top 1,506 to 1,507; all 40 chains shift in a netlist simulation | target and scan checks of c50ee01 |
| Coverage | at least 90% of lines and branches | lines and branches: slice 100% and 100%, top 99.4% and 99.5% | sign-off's coverage check in the clean CI run of f6fe99f (RTL of a61a03e) |
| Flops | at most 12,800 per level | slice 11,796, top 12,056 | netlists of c50ee01 |
| Cells | slice about 58,000, top about 32,000 (plan) | routed: slice 66,246, top 83,845, with taps and buffers; synthesis: slice 44,441, top 58,157 | netlists of c50ee01 |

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
| `make slice-routed`, `make top-routed` | each level to GDS, with routed timing in every mode |
| `make check-slack` | the flow's slack against `signoff/pending` |
| `make early` | `signoff run --early` on each placed level |
| `make signoff` | both levels to GDS, then the whole sign-off of the slice and of the top, and the target and scan checks |
| `make handoff` | GDS, LEF, Liberty at SS, FF and TT, netlist, parasitics and per-mode SDC of each level, in `build/handoff` |

The project's own checks of the routed levels (`make routed-checks`):

| Target | What it checks |
|---|---|
| `check-layout-slice`, `check-layout-top` | no unconstrained endpoint in any mode, no SDC query that matches nothing, no illegal macro, no supply pin off VDD or VSS, no unrouted net, no router marker |
| `scan-top` | a shift simulation of the routed netlists through all 40 chains |
| `fourstate-slice`, `fourstate-top` | no control output unknown after reset, in a four-state netlist simulation |
| `flat-timing` | both levels flat, each slice's parasitics on its instance, setup and hold in every mode at SS and FF |
| `check-targets` | utilization, channels, keep-out, pin sides, macro orientation, chains, routing layers, SLVT share and the IR split |
| `equiv-slice`, `equiv-top` | the last netlist of each level proved equal to the RTL |
| `clock-report` | skew and insertion delay at each level and across the levels |

## Open items

Each miss of a check that has run stands in `signoff/pending` with its figure
and cause:

| Item | Figure | Run |
|---|---|---|
| Top ports without a buffer (electrical) | 4,946 ports, 4,916 of them processing-block pins that lie on their slice pins; one slew of 0.3275 ns against 0.32 ns | sign-off of the top of c50ee01, `--only crossings,electrical,parasitics,gatesim` |
| Top nets without parasitics | 4,908 processing-block nets, no wire between die pin and slice pin | same run |
| Top static IR drop | 7.80% on VDD, 5.08% on VSS against 2.0%, worst along the bar's edges beside the slices | sign-off's ir check on the top of c50ee01 (8.55% and 6.85% on b30bee6) |
| Flat timing across both levels | setup -4.7 ps at SS and hold -1.1 ps at FF in func and mbist, two endpoints each | `make flat-timing` on the layouts of c50ee01 (CI of f6fe99f) |
| Sign-off record rows | no row in `runs/signoff.csv` for either level | `signoff run --only record`, both levels |

The top's whole run had not finished drc and the clocks check when this was
written, so those and the checks after them are not judged yet.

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
