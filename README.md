# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.2 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level of release 1.5](runs/ebp_top_routed-1.5.png)

Release 1.5 is the 1.2 GHz grade (`core_clk` at 0.833 ns) with two repairs of the front-end.
Clearing `CTRL.run` now lowers `idx_ready` and finishes every index already taken, so the engine goes idle after a stop, and returns of misses that come in runs wait in the memory for the update slots that later misses leave free, so such runs keep the required rate.
The testbench gains a run of each, counted at a release, and every level is laid out again, the slice without the kit cell `AO211x2`, whose own layout breaks a rule of the kit's DRC deck.
Release 1.4 (`b3562a4`) is the same grade before these repairs, and release 1.3 (`0990716`) stays the 1.067 GHz release.

## Targets and results

Figures come from `make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6` run in a clean checkout with an empty build/ at commit `33907b0` (layout runs 95, 96 and 100 of runs/runs.csv, rebuilt there with the same DEF checksums); runs/release-1.5.rst names the runs behind them.

| target | specification | result |
|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.833 ns | slice +56.7 ps, front-end +17.6 ps, top +21.6 ps |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +7.1 ps, front-end +7.8 ps, top +15.7 ps |
| flat timing, four slice contexts, func and shift | at least +10 ps of setup | setup +20.1 ps (SS), hold +22.4 ps (SS) and +9.7 ps (FF) |
| power at the workload's sustained window (TT) | top at most 462 mW | 372.0 mW (371.4 mW in release 1.4); slice 77.04, front-end 59.18 mW |
| static IR drop | 1% in a partition, 2% at the top | slice 0.44%, front-end 0.41%, top 0.92% |
| die area | slice 19,030, front-end 18,980, top 126,780 um2 | 18,312, 18,140 and 121,817 um2 |
| SLVT share of cells | <= 28% at each level | slice 14.7%, front-end 5.5%, top 2.3% |
| starting utilization | slice 52%, front-end 54% | 52.0%, 53.7% |
| channels between partitions | <= 12 um | 12.000 um, and 11.976 um in the cross |
| spare gates, and reach to every register | >= 1% of each level's cells, 25 um | slice 400 (1.12%), 13.1 um; front-end 220 (1.23%), 20.1 um; top 260 (1.84%), 21.0 um |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 1.0000 at 89.51% hits with the misses spread (72.4 cycles mean latency); 0.9907, 0.9743 and 0.9735 with the misses in runs of 32, 64 and 128 (`miss_runs`) |
| a stop with indices waiting in the input buffer | every bag taken is returned and the engine goes idle | 7 of 7 bags returned, `STATUS.idle` = 1 after 126 cycles (`stop`) |
| back-to-back bags of 1,024 indices that hit the cache | one index a clock | 1.0000 |
| coverage of lines and branches | >= 90% | 100% and 100% at every level |
| mutants caught | 85% of all, 70% in control | top 30 of 30 and 18 of 20, front-end 29 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 |
| scan shift and reset | every chain shifts, no unknown control output after reset | 4, 4 and 24 chains shift, every end within 20 um of its port; 0 unknown samples |

Figures through the SRAM macros rest on their typical-only views and are estimates.
The miss-run and stop figures are the same at `LANES` 8 (`make bench-lanes8`).

## Closed

- Specification, reference model, Murphi models of the miss and bag protocol (`make model`), RTL of all three levels and the self-checking testbench, whose twelve runs (fourteen tests) pass on the RTL and on the synthesized and final netlists at 0.833 ns.
- Clearing `CTRL.run` closes only the index port: the indices in the input buffer are looked up and pooled, their bags returned, and `STATUS.idle` follows (chapter Interface, registers; run record Release 1.5).
- Misses in runs hold the required rate: a full return queue closes the input only once the oldest bag's last index is in, so further returns wait in the memory behind `axi_rready` for the slots of later misses, and a return or end that has waited 64 cycles of hits still closes it (chapter Specification, Throughput).
- Both repairs are shown by testbench runs that fail on the release 1.4 RTL (`+test=registers,stop`, `+test=rate_1024,miss_runs`; chapter Verification, Stop and runs of misses).
- The slice's GATE.ACTIVE.S.4 marker traced to the kit's `AO211x2` cell, which synthesis and layout no longer use (run record Slice DRC: the GATE.ACTIVE.S.4 marker in window 10,3).
- The top's core outputs repaired in the layout flow against flat timing's later mean clock arrival (flow README, Constraints in the flow), and every front-end register within 25 um of a spare cluster.
- Port budgets of the 1.2 GHz grade (doc/budgets.rst, doc/budget_sheet.rst); flat timing of the top in every context, hand-off views and their check, and the own checks (runs/checks.rst).
- SIGNOFF PASS with the release bars at `ebp_slice` (29 checks), `ebp_frontend` (29) and `ebp_top` (30) in one clean run at `33907b0`, each with scan stitched, GDS, LVS, the kit's DRC deck and static IR drop; the same make passed the own checks, flat timing and the views check (30 items) (runs/release-1.5.rst, runs/checks.rst). The layouts are exactly those of the main build's runs 95, 96 and 100, whose runs wrote the sign-off record.
- CI of a fresh clone with an empty HOME passed its 12 steps in 676 s at `33907b0`, run beside the release build.

## Open

- Mutant survivors of the release runs, whose benches may not reach inside the design: the front-end draw's 22 (the update merge's age count restarting at 2) and 91 (its input close stuck off) change when a slot is made, not a result, and are caught by the extra bench `tests/merge_age`, which a release does not count (30 of 30 and 20 of 20 in the front-end's whole run in the main build); the top draw's 106 (the miss table's all-free flag stuck at 1) never decides an output, and 108 (a bin bank's read-clock gate held open by its reset term) changes only the power; the slice draw's 11 (an extra bin bank read select) is caught by the own check `clock_gates`. The testbench's weakness on a memory whose ready waits for `axi_arvalid` is covered only by the extra bench `tests/read_ready` (Review of the read address register slice, R5-01).
- DRC windows: each sign-off run checks a sample of 10 um windows drawn by their signal wiring, so windows over the SRAMs or holding only fill are seldom drawn (signoff/pending, `drc-windows`, a 'tool:' row, tried again on the release 1.5 layouts with the same result). The own stand-in ran the kit's deck on the windows that the release 1.5 draws missed: the slice's 156 and the front-end's 151 pass , as do the top's 250 that hold its own area or a partition's edge (runs/drc-undrawn-1.5); it does not judge ACTIVE.LUP.1.
- With misses in runs as long as the memory latency, read data waits in the memory behind `axi_rready` for most of the run (436 cycles from address to data handshake on average with runs of 64), and `axi_rready` stays low for up to about 70 cycles at a time; the memory side must hold the data of up to 64 outstanding reads (chapter Integration, Clocks and resets).
- The slice's hold margin is +7.1 ps and its SLVT share 14.7% after its new netlist, and the top's own chains carry 2,561 hold buffers on shift paths after the output hold margin, against 1,202 before; neither was tuned back (runs/checks.rst).

## Releases

A rebuild of an earlier release's commit is compared with the current locked limits, so its lock check reports the period of the current grade (0.833 ns) against the release's own.

| release | what | commit | rebuilt by |
|---|---|---|---|
| 1.5 | a stop that finishes its indices, returns that wait for free slots, all levels laid out again ([runs/release-1.5.rst](runs/release-1.5.rst)) | `33907b0` | `git checkout 33907b0 && make signoff` |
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
