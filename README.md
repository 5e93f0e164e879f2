# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.067 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level of release 1.3](runs/ebp_top_routed-1.3.png)

Release 1.3 gates the clock of every SRAM macro with the macro's own select, which takes the engine's power at the sustained workload from 513.4 to 352.5 mW (goal 462 mW), and lays out all three levels again.
`make signoff` from a clean checkout with the release bars gives SIGNOFF PASS at the slice, the front-end and the top, and the own checks, flat timing and hand-off views pass.

## Targets and results

Figures come from `make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6` run from a clean checkout with an empty build/ at commit `0990716` (layout runs 70, 66 and 73 of runs/runs.csv); runs/release-1.3.rst names the run behind each row.

| target | specification | result |
|---|---|---|
| power at the workload's sustained window (TT) | top at most 462 mW | 352.5 mW (513.4 in release 1.2); slice 72.96, front-end 56.88 mW |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.937 ns | slice +50.0 ps, front-end +27.1 ps, top +41.0 ps |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +8.8 ps, front-end +16.9 ps, top +12.2 ps |
| flat timing, four slice contexts, func and shift | >= 0, and at least release 1.0's +21.08 ps of setup | setup +25.1 ps (SS), hold +30.7 ps (SS) and +9.9 ps (FF) |
| static IR drop | 1% in a partition, 2% at the top | slice 0.34%, front-end 0.40%, top 0.85% |
| die area | slice 18,300, front-end 18,250, top 121,900 um2 | 18,196, 18,140 and 121,302 um2 |
| SLVT share of cells | <= 28% at each level | slice 3.5%, front-end 7.7%, top 2.8% |
| starting utilization | slice 52%, front-end 54% | 52.0%, 53.7% |
| channels between partitions | <= 12 um | 12.000 um, and 11.976 um in the cross |
| spare gates, and reach to every register | >= 1% of each level's cells, 25 um | slice 400 (1.13%), 13.0 um; front-end 220 (1.17%), 21.1 um; top 250 (2.33%), 19.5 um |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 1.0000 at 89.51% hits and 71.8 cycles mean latency |
| back-to-back 1,024-index bags | one index a clock | 1.0000 |
| coverage of lines and branches | >= 90% | 100% and 100% at every level |
| mutants caught | 85% of all, 70% in control | top 30 of 30 and 18 of 20, front-end 29 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 |
| scan shift and reset | every chain shifts, no unknown control output after reset | 4, 4 and 24 chains shift; 0 unknown samples |

## Closed

- Specification, reference model, Murphi models of the miss and bag protocol (`make model`), RTL of all three levels and the self-checking testbench, whose twelve runs pass on the RTL and on the synthesized and final netlists; the testbench is the release 1.2 one, held unchanged.
- Power of release 1.2 broken down by level, group and unit (runs/power-1.2.rst), and the macro clock gates of release 1.3 judged on routed layouts before the whole runs (runs/power-1.3.rst), after an independent reading of the plan (doc/design_review.rst).
- Scan timing at its causes: each chain starts and ends on flops chosen next to its ports, the top's scan ports stand at the north-west end of the west edge so that the slices' chains reach the cross along the north margin, and the top's repair keeps a 35 ps margin for the port paths that the partitions' views read better than flat timing (runs/release-1.3.rst, Layout runs).
- Port budgets in two rounds with a generated per-port sheet (doc/budgets.rst, doc/budget_sheet.rst), flat timing of the top in every context, hand-off views of every level and their check (doc/integration.rst), and the own checks of what the sign-off command does not cover (runs/checks.rst).
- Spare cells at every level with their check (chapter Integration, Spare cells), and the own check `clock_gates`, which counts every gated macro clock's edges against its select.
- SIGNOFF PASS with the release bars at `ebp_slice` (29 checks), `ebp_frontend` (29) and `ebp_top` (30) from the clean run at `0990716`, each with scan stitched, GDS, LVS, the kit's DRC deck and static IR drop; the same make passed the own checks, flat timing and the views check (30 items). The commits after `0990716` change no RTL, constraint or layout input. They add an extra front-end bench, which a release run does not count (the front-end's sign-off on the release layouts gave SIGNOFF PASS at `4f40912` with and without the release bars), a stricter own check `clock_gates`, DRC window records, documents and CI's step order.
- Mutant survivors answered by better tests: the own check `clock_gates` fails on a bin bank read that neither a drain nor an update of that bank asks for (the slice draw's 11), and the extra bench `tests/merge_age` times the update merge's age limit at the ports and catches the front-end draw's 22 and 104 (runs/release-1.3.rst, After the release commit).
- Scan chains ordered on the detailed placement, before the clock tree, at every level: every chain starts and ends within 20 um of its ports, the scan order is about half as long, flat shift hold at FF went from +10.7 to +10.6 ps, and the slice's sign-off setup from +27.9 to +21.4 ps; the release 1.3 layouts keep the first placement's order (runs/scan-order.rst).
- CI of a fresh clone at `0c617af` with an empty HOME passed its 12 steps in 607 s, the front-end's mutant check with the extra bench among them (30 of 30 and 20 of 20).
- The router's faults at the slice's third and fourth SRAM columns, at their cause: vias on the M5 track just inside the pin edge met the SRAMs' own M4 strap ends. That track is now blocked over the pins, and the M5 straps in front of the pins are cut along the SRAMs, so the slice's detailed route at 0.833 ns ends with no violation before the ECO stage, where it left 24 (layout runs 80 and 82, record Slice routing: SRAM pin access). That layout has had partial sign-off runs only, in which grid, routing, power, IR drop, slack, electrical, placement, macros, LVS and DRC passed, and density 0.60 was not tried again.

## Open

- Mutant survivors of the sign-off's check, whose benches may not reach inside the design: a bin bank's read-clock gate forced open (top draw, 109) and an extra bin bank read select (slice draw, 11) change only the power and are caught by the own check `clock_gates`; the miss table's all-free flag (top draw, 107) never decides an output. The front-end draw's 22 and 104 survive at a release, which does not count the extra bench that catches them (doc/verification.rst, Mutants).
- DRC windows: each sign-off run checks a sample of 10 um windows drawn by their signal wiring, so windows over the SRAMs or holding only fill are seldom drawn. The own check `make drc-undrawn` ran the kit's deck on every window that the release's draws missed (156 slice, 151 front-end and 249 top windows) and found no marker of a judged rule; it does not judge ACTIVE.LUP.1 (signoff/pending, `drc-windows`, a 'tool:' row).

## Releases

| release | what | commit | rebuilt by |
|---|---|---|---|
| 1.3 | macro clock gates, all levels laid out again ([runs/release-1.3.rst](runs/release-1.3.rst)) | `0990716` | `git checkout 0990716 && make signoff` |
| 1.2 | narrow AHB reads as a metal-only change of the 1.1 top ([runs/release-1.2.rst](runs/release-1.2.rst)) | `2ad740e` | `git checkout 2ad740e && make signoff` |
| 1.1 | spare cells at every level ([runs/release-1.1.rst](runs/release-1.1.rst)) | `85bb15a` | `git checkout 85bb15a && make signoff` |
| 1.0 | first sign-off ([runs/release-1.0.rst](runs/release-1.0.rst)) | `b485ec2` | `git checkout b485ec2 && make signoff` |

## Use

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD, Verilator, KLayout and the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`.
The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make test` | what CI runs (`bash .ci/run` installs and then calls it): the sign-off bench groups of every level, with coverage and mutants at the top and mutants at the front-end (the only check that runs its extra bench), the slice through placement with its floorplan check, equivalence of its placed netlist, the early sign-off of every level, the own RTL checks, the checks' own tests and the model's tests |
| `make synth` | synthesis of the three levels into build/ |
| `make route-ebp_slice`, `route-ebp_frontend`, `route-ebp_top` | each layout to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, the views and the own checks; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of every level into build/views, and their check |
| `make flat-timing` | flat timing of the top in every context, and the port budget sheet |
| `make speed-1.3 SPEED_BUILD=DIR` | timing of a build's synthesized netlists and routed layouts at this branch's constraints, by class of path, with trial syntheses and a threshold swap (runs/speed-1.3.rst) |
| `make power-report-LEVEL POWER_RUN=DIR` | the layout tool's power report of a routed level at the activity of a sign-off run |
| `make model` | the Murphi models (needs Rumur from Debian) |

build/ is where everything is built; it may be a link to a larger disk.
The documents are in doc/ (specification, interface, design review, protocol models, verification, budgets, integration), and runs/ holds the table of layout runs and the records of the runs that decided something.
