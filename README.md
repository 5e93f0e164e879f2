# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.2 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level of release 1.4](runs/ebp_top_routed-1.4.png)

Release 1.4 is the 1.2 GHz speed grade: `core_clk` runs at 0.833 ns, 104 ps less than release 1.3, with the same function, port delays, corners and margins.
It registers the read address channel at the top beside the AXI4 pins, restructures the front-end's read port and lookup select, cuts the setup of scan data in the functional mode, orders the scan chains on the final placement and removes the cause of the slice's router faults at its SRAM pins.
Release 1.3 (`0990716`) stays the 1.067 GHz release.

## Targets and results

Figures come from `make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6` run in a clean checkout with an empty build/ at commit `0a3e8fa` (layout runs 90, 87 and 91 of runs/runs.csv), with the top's sign-off run again with `--release` at `b3562a4`, which adds one crossing entry to its configuration and changes no build input; runs/release-1.4.rst names the run behind each row and compares every level with release 1.3.

| target | specification | result |
|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.833 ns | slice +36.4 ps, front-end +8.6 ps, top +19.7 ps |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +11.1 ps, front-end +9.0 ps, top +12.3 ps |
| flat timing, four slice contexts, func and shift | at least +10 ps of setup | setup +14.3 ps (SS), hold +29.9 ps (SS) and +9.7 ps (FF) |
| power at the workload's sustained window (TT) | top at most 462 mW | 371.4 mW (352.5 mW in release 1.3 at 1.067 GHz); slice 76.94, front-end 59.22 mW |
| static IR drop | 1% in a partition, 2% at the top | slice 0.37%, front-end 0.41%, top 0.86% |
| die area | slice 19,030, front-end 18,980, top 126,780 um2 | 18,459, 18,140 and 122,700 um2 |
| SLVT share of cells | <= 28% at each level | slice 5.7%, front-end 4.4%, top 3.2% |
| starting utilization | slice 52%, front-end 54% | 51.8%, 53.7% |
| channels between partitions | <= 12 um | 12.000 um, and 11.976 um in the cross |
| spare gates, and reach to every register | >= 1% of each level's cells, 25 um | slice 400 (1.11%), 13.2 um; front-end 220 (1.24%), 20.4 um; top 260 (2.32%), 23.1 um |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 1.0000 at 89.51% hits and 72.3 cycles mean latency |
| back-to-back bags of 1,024 indices that hit the cache | one index a clock | 1.0000 |
| coverage of lines and branches | >= 90% | 100% and 100% at every level |
| mutants caught | 85% of all, 70% in control | top 30 of 30 and 18 of 20, front-end 29 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 |
| scan shift and reset | every chain shifts, no unknown control output after reset | 4, 4 and 24 chains shift, every end within 20 um of its port; 0 unknown samples |

Figures through the SRAM macros rest on their typical-only views and are estimates.

## Closed

- Specification, reference model, Murphi models of the miss and bag protocol (`make model`), RTL of all three levels and the self-checking testbench, whose twelve runs pass on the RTL and on the synthesized and final netlists; the testbench is the locked release 1.2 one, held unchanged and run at 0.833 ns.
- Release 1.3 timed at 0.833 ns, by class of path with each worst path split into cell, wire and skew, and the plan that answers each class at its cause (runs/speed-1.3.rst, chapter Specification, The 1.2 GHz grade), read independently before the RTL and again for the added register slice (doc/design_review.rst).
- The read address channel registered at the top beside the AXI4 pins, the front-end's read pointer as a one-hot ring and its lookup select in a register of its own; a miss's read reaches the port one edge later, and no other latency changes (chapter Interface).
- Scan chains ordered on the final placement, each starting and ending within 20 um of its ports (run record Scan order on the final placement), with an own check of that rule.
- The slice's router faults at its SRAM pins removed at their cause, vias on the M5 track inside the pin edge: the detailed route ends with no violation before the ECO stage (run record Slice routing: SRAM pin access).
- Port budgets of the 1.2 GHz grade in two rounds, round 2 from the first flat timing of the new layouts, with the generated per-port sheet (doc/budgets.rst, doc/budget_sheet.rst); flat timing of the top in every context, hand-off views and their check, and the own checks (runs/checks.rst).
- SIGNOFF PASS with the release bars at `ebp_slice` (29 checks) and `ebp_frontend` (29) from the clean run at `0a3e8fa`, and at `ebp_top` (30) from its second release run at `b3562a4` on the same layouts, each with scan stitched, GDS, LVS, the kit's DRC deck and static IR drop; the same make passed the own checks, flat timing and the views check (30 items). The layouts are exactly those of the main build's runs 90, 87 and 91, whose whole partition runs and partial top run wrote the sign-off record.
- CI of a fresh clone with an empty HOME passed its 12 steps in 686 s at `0a3e8fa`, run beside the release build (runs/release-1.4.rst, CI).

## Open

- The first release run at `0a3e8fa` failed the top's `crossings` check on the scan inputs that the functional constraints leave untimed; the entry that lists them came at `b3562a4`, and only the top's sign-off was run again there, on the same layouts (runs/release-1.4.rst, Release runs).
- Mutant survivors of the release runs, whose benches may not reach inside the design: a bin bank's read-clock gate forced open (top draw, 109) and an extra bin bank read select (slice draw, 11) change only the power and are caught by the own check `clock_gates`; the miss table's all-free flag (top draw, 107) never decides an output; the front-end draw's 22 and 105, in the update merge's age limit, are caught by the extra bench `tests/merge_age`, which the front-end's whole run without the release bars counts (30 of 30 and 20 of 20 on the same layouts in the main build). At a release the extra benches (`tests/merge_age`, `tests/read_ready`) do not count, so the locked testbench's weakness on a memory whose ready waits for `axi_arvalid` stays there (Review of the read address register slice, R5-01).
- DRC windows: each sign-off run checks a sample of 10 um windows drawn by their signal wiring, so windows over the SRAMs or holding only fill are seldom drawn (signoff/pending, `drc-windows`, a 'tool:' row). The own stand-in ran the kit's deck on the windows that the release 1.4 draws missed: the front-end's 151 pass, the slice's 156 fail on one marker of GATE.ACTIVE.S.4 at a kit cell abutment, not yet traced (signoff/pending, `drc-undrawn-slice`), and the top's were not checked (runs/drc-undrawn-1.4); it does not judge ACTIVE.LUP.1.
- The front-end keeps +8.6 ps of setup at its own sign-off, on the read data's pin registers behind their hold buffers, and the slice keeps its hold repair at 10 ps, which was not tried higher now that the SRAM pins route clean.

## Releases

A rebuild of an earlier release's commit is compared with the current locked limits, so its lock check reports the period of the current grade (0.833 ns) against the release's own.

| release | what | commit | rebuilt by |
|---|---|---|---|
| 1.4 | the 1.2 GHz grade, all levels laid out again ([runs/release-1.4.rst](runs/release-1.4.rst)) | `b3562a4` | `git checkout b3562a4 && make signoff` |
| 1.3 | the 1.067 GHz release: macro clock gates, all levels laid out again ([runs/release-1.3.rst](runs/release-1.3.rst)) | `0990716` | `git checkout 0990716 && make signoff` |
| 1.2 | narrow AHB reads as a metal-only change of the 1.1 top ([runs/release-1.2.rst](runs/release-1.2.rst)) | `2ad740e` | `git checkout 2ad740e && make signoff` |
| 1.1 | spare cells at every level ([runs/release-1.1.rst](runs/release-1.1.rst)) | `85bb15a` | `git checkout 85bb15a && make signoff` |
| 1.0 | first sign-off ([runs/release-1.0.rst](runs/release-1.0.rst)) | `b485ec2` | `git checkout b485ec2 && make signoff` |

## Use

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD, Verilator, KLayout and the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`.
The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make test` | what CI runs (`bash .ci/run` installs and then calls it): the sign-off bench groups of every level, with coverage and mutants at the top (which run its extra bench `tests/read_ready`) and mutants at the front-end (which run its extra bench `tests/merge_age`), the slice through placement with its floorplan check, equivalence of its placed netlist, the early sign-off of every level, the own RTL checks, the checks' own tests and the model's tests |
| `make bench-lanes8` | `test=stop`, `test=miss_runs` (N = 32, 64 and 128 in one run) and `test=workload` in the simulator with `LANES` 8 in a copy of the package under build/ (`bench-lanesN` for another value); the sign-off runs the two tests behind `registers` and `rate_1024` (`+test=registers,stop`, `+test=rate_1024,miss_runs`), and both fail on the release 1.4 RTL (chapter Verification, section Stop and runs of misses) |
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
