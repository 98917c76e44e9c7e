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

![Top level after the trial route: slices at the corners, upright key queues and the keep-out in the spine](doc/images/top_trial_route.png)

**Status: not signed off.** Both levels are placed at full size and the
slice is routed to GDS; the top's clock tree and routing, and the whole
sign-off of both levels, are still to come. The open items are in
`signoff/pending`.

## Targets and results

Figures are from the clean CI build of commit 9a516bf (run record *Clean
build as CI runs it*) unless a row says otherwise. Layout figures are at
placement, before any clock tree, and are not sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 833 ps, 25 ps setup and 8 ps hold uncertainty, 5% OCV | slice routed: +32.4 ps setup at SS, +7.0 ps hold at FF, all modes (flow extraction); sign-off slack 54 of 54 items pass. Top placed with ideal clocks: +39.8 ps setup, +8.3 ps hold | slice route f0d7f1c (RTL ddfa31e); top CI build 9a516bf |
| Modes | func, shift, mbist | SDC for all three at both levels; top shift +485 ps placed | CI build 9a516bf |
| Port budgets | pb 330 ps, ws 420 ps, AXI4-Lite 830 ps, test 4 ns | in the SDC; sign-off's early sdc and constrained checks pass at both levels | CI build 9a516bf |
| Grant to destination write | at most 10 cycles | 5 edges by construction; the stage-2 assertion holds in every bench run | bench, every run, CI build 7f2a741 |
| Block throughput | one warp every 4 cycles | 4.000 cycles per warp | bench `workload`, CI build 7f2a741 |
| Slice throughput | one warp in 16 cycles | 16.000 cycles per warp | bench `workload`, CI build 7f2a741 |
| MBIST | all 36 macros, under 12,000 cycles | 2,582 cycles on RTL; not yet run on a routed netlist | bench `mbist`, CI build 7f2a741 |
| Slice utilization | 62% at RTL freeze | 62.0% at floorplan, 65.2% placed (RTL not frozen) | CI build 9a516bf |
| Channels between slices | at most 12 um | 11.976 um | CI build 9a516bf |
| Die | rectangle, width 1.4 x height | 386.328 x 275.928 um, ratio 1.4001 | CI build 9a516bf |
| Process monitor keep-out | 24 x 24 um in the east arm | in place, no cells; trial route keeps signals out | CI build 9a516bf |
| SLVT share | at most 35% | slice 4.8%, top 3.2% (synthesis) | CI build 9a516bf |
| Static IR drop | 3% per rail (slice 1.0%, top 2.0%) | slice 1.19% VDD, 1.11% VSS (miss); top not run | slice route f0d7f1c (RTL ddfa31e) |
| Scan | 8 chains per level, at most 1,600 flops | slice 1,471 to 1,475; top 1,506 to 1,507 | CI build 9a516bf |
| Cells | slice about 58,000, top about 32,000 | slice 44,441, top 58,272 (synthesis) | CI build 9a516bf |
| Flops | at most 12,800 per level | slice 11,796, top 12,055 | CI build 9a516bf |

Coverage is 100% of lines and branches in the slice and 99.4% and 99.5% at the
top (sign-off's coverage check, commit f908bc2). Mutants meet both bars at both
levels (CI builds of ddfa31e and 7f2a741). Open: the slice's IR drop, netlist simulation and
unread `test_mode` (first whole sign-off of the slice); the top's clock tree,
routing, GDS and sign-off; flat timing; RTL freeze. Each miss of a check that
has run is listed in `signoff/pending`.

## Building and testing

The test command, which CI runs:

    make -j 2 ci

It needs the machine's design tools and the sign-off command `signoff`, which
judges what the project builds; the tools and their versions are listed in
`tools/README.rst`. `make ci` runs `signoff lock`, the design, bench and
mutant checks of both levels, the flow of both levels through placement and a
trial route, the placed slack against `signoff/pending`, `signoff run --early`
on each placed level, and the floorplan and scan target check (with its
deliberately bad case). Results go to `build/`, which is best made a link to
a cache folder.

| Target | What it does |
|---|---|
| `make bench` | sign-off's design and bench checks at both levels |
| `make mutants` | sign-off's mutant check at both levels |
| `make slice` | slice synthesis, floorplan, placement, timing, abstract, picture |
| `make top` | top synthesis, floorplan, placement, timing, trial route, pictures, floorplan check |
| `make check-slack` | placed slack against `signoff/pending` |
| `make early` | `signoff run --early` on each placed level |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model and macro simulation models |
| `constraints/` | SDC of both levels for `func`, `shift` and `mbist` |
| `flow/` | layout scripts of each level and their make rules |
| `tools/` | tool commands, synthesis script, tool versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks |
