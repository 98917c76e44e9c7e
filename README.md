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

**Status: the slice is signed off; the top is not.** Both levels are routed
to GDS with no router violation. The slice's whole sign-off in every mode ends
in SIGNOFF PASS. The top's whole run in every mode passes 26 checks, drc and IR
drop included, and leaves open the two that the processing-block feedthroughs
keep open (electrical and parasitics). Its levels check failed only because it
started before the slice's run had passed, and passes when run again. Both
runs are recorded in `runs/signoff.csv`. The known misses stand with their
figures in `signoff/pending`, and the runs are recorded in `runs/` (*Whole
sign-off of the final layouts*).

## RTL freeze

The RTL is frozen at commit a61a03e. At that RTL, 62% utilization gives a
slice of 185.160 x 89.688 um, and with two slice rows, a 96.552 um bar and
11.976 um channels the die is 386.328 x 275.928 um (ratio 1.4001); the
specification, Floorplan, Outlines, gives the derivation. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV | routed, the flow's extraction: slice setup +21.6 ps at SS, hold +7.9 ps at FF; top setup +13.2 ps at SS, hold +11.5 ps at FF, in func and mbist. Flat across both levels: setup -17.4 ps at SS on four `ws_` outputs in func and mbist, hold -6.7 ps at FF on 86 inputs in shift (open) | flow and flat timing of 88b9203 (CI run) |
| Modes | func, shift, mbist | timed at both levels at SS and FF, routed and flat; shift: top +490.8 ps setup, +8.7 ps hold | flow of 88b9203 |
| Port budgets | pb 330 ps, ws 420 ps, AXI4-Lite 830 ps, test 4 ns | in the SDC of both levels; no unconstrained endpoint in any mode | layout check of 88b9203 (CI run) |
| Block throughput | one warp every 4 cycles | 4.000 cycles per warp | bench `workload`, a61a03e |
| Slice throughput | one warp in 16 cycles | 16.000 cycles per warp | bench `workload`, a61a03e |
| MBIST | all 36 macros, under 12,000 cycles | 2,582 cycles; passes in sign-off's gate-level runs of both levels | bench `mbist`, a61a03e; gate-level runs in the whole sign-off of both levels (slice of 4cf1e73, top of 2894893) |
| Slice utilization | 62% at RTL freeze | 61.9% at floorplan, 71.3% routed | target check of 2894893 |
| Channels between slices | at most 12 um | 11.98 um | target check of 2894893 |
| Die | rectangle, width 1.4 x height | 386.328 x 275.928 um, ratio 1.4001 | target check of 2894893 |
| Process monitor keep-out | 24 x 24 um in the east arm | no cell and no signal wire inside | target check of 2894893 |
| SLVT share | at most 35% of cells | slice 3.5%, top 11.1% | target check of the slice of 4cf1e73 and the top of 2894893 |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice VDD 0.79%, VSS 0.82%; top VDD 1.83%, VSS 1.98% (7.80% and 5.08% before the M8 straps were doubled) | sign-off's ir check on the slice of 4cf1e73 and on the top of 2894893 |
| Scan | 8 chains per level, at most 1,600 flops | slice 1,471 to 1,475; top 1,506 to 1,507; all 40 chains shift in a netlist simulation | scan check of 88b9203 (CI run) |
| Coverage | at least 90% of lines and branches | lines and branches: slice 100% and 100%, top 99.4% and 99.5% | sign-off's coverage check in the clean CI run of f6fe99f (RTL of a61a03e) |
| Flops | at most 12,800 per level | slice 11,796, top 12,056 | netlists of 88b9203 |
| Cells | slice about 58,000, top about 32,000 (plan) | routed: slice 66,246, top 84,158, with taps and buffers; synthesis: slice 44,441, top 58,157 | netlists of 88b9203 |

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
| Top ports without a buffer of the top (electrical) | 4,908 processing-block ports, whose die pins lie on their slice pins; the slice's own port buffer is the first cell behind each | whole sign-off of the top of 2894893 |
| Top nets without parasitics | the same 4,908 nets, with no wire between die pin and slice pin | same run |
| Flat timing across both levels | setup -17.4 ps at SS on four `ws_` outputs in func and mbist; hold -6.7 ps at FF on 86 AXI4-Lite and `scan_en` inputs in shift | `make flat-timing` in the CI run of 88b9203 |

Both top items need rows between the die edge and the slices, with supply
straps of their own, for a buffer on each feedthrough. The flat misses come
from budgets counted from the mean of all registers, the slices' included;
the top's own timing meets both.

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
