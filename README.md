# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.067 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level](runs/ebp_top_routed.png)

All three levels are signed off with spare cells in their base layers for later metal-only changes.
Release 1.2 adds narrow AHB reads to the top by such a change: five spare gates and a tie cell of the release 1.1 top are rewired and 13 nets rerouted, with no cell added, removed, moved or resized, and the slice and the front-end of release 1.1 are kept.
`make signoff` from a clean checkout lays out every level of release 1.1, makes the change, and gives SIGNOFF PASS at the slice, the front-end, the 1.1 top and the changed top (`ebp_top_eco`), with the own checks and hand-off views passing; the release runs are listed under Releases.

## Targets and results

Figures come from `make signoff` run from a clean checkout with an empty build/ at commit `2ad740e` (`make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6`), which laid out the release 1.1 levels again (layout runs 45, 46 and 51 of runs/runs.csv, with the figures recorded at `85bb15a`), made the release 1.2 change on the 1.1 top (run 52) and recorded runs/signoff.csv.
Where the two tops differ, both are given.

| target | specification | result | source |
|---|---|---|---|
| clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.937 ns | slice +0.043 ns, front-end +0.035 ns, top +0.031 ns (1.1 and 1.2) | sign-off runs |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +0.009 ns, front-end +0.016 ns, top +0.012 ns (1.1 and 1.2) | sign-off runs |
| flat timing, four slice contexts, func and shift | >= 0 | setup +0.008 ns (SS), hold +0.021 ns (SS) and +0.009 ns (FF), with either top | runs/flat-timing.rst, runs/release-1.2.rst |
| static IR drop | 1% in a partition, 2% at the top | slice 0.48%, front-end 0.96%, top 1.25% (VDD) and 1.25% (VSS), both tops | sign-off runs; runs/top-ir.rst |
| die area | slice 18,300, front-end 18,250, top 121,900 um2 | 18,196, 18,140 and 121,302 um2 | sign-off runs |
| SLVT share of cells | <= 28% at each level | slice 3.5%, front-end 4.2%, top 3.5% | `scripts/vt_share.py` on the final layouts |
| starting utilization | slice 52%, front-end 54% | 51.9%, 53.7% at the floorplan | `scripts/check_floorplan.py` |
| channels between partitions | <= 12 um | 12.000 um, and 11.976 um in the cross | `scripts/check_floorplan.py` |
| spare gates, and reach to every register | >= 1% of each level's standard cells, about 25 um | slice 400 (1.15%), 12.9 um; front-end 220 (1.25%), 16.8 um; top 260 (2.40%), 21.5 um, and 255 left (2.35%) after release 1.2, 21.5 um | `scripts/spare_check.py` on the final DEFs |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles | `scripts/rtl_check.py latency` |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 1.0000 at 89.51% hits and 71.8 cycles mean latency | testbench `+test=workload` in the top's sign-off |
| back-to-back 1,024-index bags | one index a clock | 1.0000 | testbench `+test=rate_1024` |
| coverage of lines and branches | >= 90% | 100% and 100% at every level | sign-off runs |
| mutants caught | 85% of all, 70% in control | top 30 of 30 and 19 of 20 (frozen and patched RTL), front-end 29 of 30 and 19 of 20, slice 29 of 30 and 20 of 20 | sign-off runs |
| planned size | 124,000 cells | 6,500 top + 13,400 front-end + 4 x 29,700 slice in synthesis (139,000) | runs/signoff.csv |

The planned size counts the synthesized logic only.
The spare cells come on top of it: 40 clusters of 14 cells in each slice, 22 in the front-end and 26 at the top, 2,912 cells in all with the four slice copies (chapter Integration, Spare cells).

## Closed

- Specification (doc/), reference model (model/), Murphi models of the miss and bag protocol (`make model`), RTL of all three levels, frozen at `9b04c7d`, and the self-checking testbench, whose twelve runs pass on the RTL and on the synthesized and final netlists.
- SIGNOFF PASS at `ebp_slice`, `ebp_frontend` and `ebp_top`, each with scan stitched, GDS, LVS, the kit's DRC deck and static IR drop, from one `make signoff` of a clean checkout.
- The top signs off flat with one slice layout in all four places and the front-end (runs/flat-timing.rst).
- Fixed at their cause since the first top run: the top's IR drop, 5.5% to 1.33% (runs/top-ir.rst), and the M4 spacing markers at the SRAM pins and the front-end's shared tie nets (runs/partition-fixes.rst).
- Port budgets in two rounds, with a generated per-port sheet (doc/budgets.rst, doc/budget_sheet.rst); the front-end moved five groups in round 2, the slice keeps round 1.
- An ECO stage after detailed routing (runs/eco-stage.rst), which repairs hold below 5 ps of its own extraction; it repaired setup at the 1.1 top.
- Spare clusters at every level with their check (chapter Integration, Spare cells; runs/release-1.1.rst), read once by an independent review whose seven findings were taken up (doc/design_review.rst, Review of the spare cells).
- Layout findings LR-05, LR-07 and LR-11 (doc/design_review.rst, Review of the layout changes), and the traces of the top's setup and the slice's hold (runs/release-1.1.rst).
- Hand-off views of every level and their check against what the top was built on (`make views`, doc/integration.rst).
- Own checks of what the sign-off command does not cover (runs/checks.rst).
- DRC of every slice and front-end window, and of every top window with the top's own area or a partition's edge, with no marker of a judged rule (runs/drc-coverage.rst, with the limits under Open).
- Release 1.2, narrow AHB reads as a metal-only change of the 1.1 top (runs/release-1.2.rst): the rule in the chapter Interface, patches of the RTL, testbench and model in eco/, the spare mapping proved equal to the patched RTL by the equivalence checker and by the sign-off's equiv, rtl and frozen checks, every window that a rerouted wire crosses checked for DRC, and an independent reading whose ten findings were taken up (doc/design_review.rst, Review of release 1.2).
- The trace of the slice's `scan_out` clock-to-output, which sets the flat setup margin (runs/scan-out-trace.rst).

## Open

- CI of release 1.1 took 22 minutes once on a machine shared with the top's release run, over the 20-minute bar; later runs passed in 18 and 13.5 minutes (runs/release-1.1.rst, Release runs), and CI of release 1.2, with the patched top's bench, in 13.7 minutes beside a sign-off run (runs/release-1.2.rst).
- Mutant 106 (the front-end's all-free flag stuck at 1, numbered 107 in the patched RTL's draw) survives the top's bench: the flag reaches only `sts_idle`, where both banks being free already implies every miss entry free (doc/verification.rst, Mutants). It is a listed survivor, within the bar.
- Flat timing keeps +8 ps of setup, against +21 ps in release 1.0, on the slices' `scan_out` paths, and release 1.2 does not change it.
  The slice's clock-to-output grew by 32 ps because the repair after the clock tree left a three-cell fanout tree before the port buffer where release 1.0 had one buffer (runs/scan-out-trace.rst); recovering it needs a change of the routed slice, with new views and sign-off of the slice, which is listed here and not made.
- The spare gates of the top's AHB slave: after release 1.2 the registers there reach the next AOI22 and OAI22 at up to 28.4 um, over the 25 um that every other kind of spare keeps (chapter Integration, Spare cells used by release 1.2).
- The top's hold at FF is +12 ps at sign-off (+13 ps in release 1.0), and the front-end's is +15.8 ps (+15.5).
- DRC windows: each sign-off run checks a sample (40 of 196 at the slice, 38 of 189 at the front-end, 246 of 1,230 at the top), drawn by the signal wiring in each window, so that no choice of seeds draws the windows over the SRAMs or holding only fill.
  The 44 slice, 29 front-end and 175 top windows that seeds on the 1.1 layouts never drew passed the kit's deck in the project's own check, `make drc-undrawn`, which stands in for them (runs/drc-coverage.rst).
  This stays a 'tool:' row in signoff/pending (`drc-windows`, a key of the project's own), since only the sign-off command's drc signs off; the own check does not judge the latch-up rule ACTIVE.LUP.1, and 588 of the top's 832 windows over the partitions' interiors were left to the partitions' own levels.

## Releases

- 1.2: the 1.1 partitions and the 1.1 top after the metal-only change for narrow AHB reads, from `make signoff` at commit `2ad740e`, SIGNOFF PASS at all four configurations and in the release run of the changed top ([runs/release-1.2.rst](runs/release-1.2.rst)); release 1.1 stays buildable, since `make` builds the frozen sources and `make route-ebp_top` the 1.1 top
- 1.1: layouts of `make signoff` at commit `85bb15a`, with spare cells, release runs all SIGNOFF PASS ([runs/release-1.1.rst](runs/release-1.1.rst))
- 1.0: layouts of `make signoff` at commit `b485ec2`, without spares, release runs all SIGNOFF PASS ([runs/release-1.0.rst](runs/release-1.0.rst))

## Use

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD, Verilator, KLayout and the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`; the synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make test` | what CI runs (`bash .ci/run` installs and then calls it): the sign-off bench groups of the partitions and of the patched top, with coverage and mutants at the top, the slice through placement with its floorplan check, equivalence of its placed netlist, the early sign-off of every level, the own RTL checks and the tests of the model and of the patched model |
| `make synth` | synthesis of the three levels into build/ |
| `make route-ebp_slice`, `route-ebp_frontend`, `route-ebp_top` | each layout to GDS |
| `make signoff` | every level from a clean checkout to GDS and the release 1.2 change, the sign-off command at each level and at the changed top (the partitions side by side while the top is laid out), the views and the own checks of both tops; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make views` | the hand-off views of every level into build/views, and their check |
| `make drc-undrawn` | the kit's DRC deck on the windows of each level that no sign-off draw of release 1.1 reached (runs/drc-windows-1.1/), into build/drc-undrawn |
| `make flat-timing` | flat timing of the top in every context, and the port budget sheet |
| `make eco-src` | the sources of release 1.2: the frozen RTL, testbench and model with the patches of eco/ applied, in build/eco/src |
| `make eco` | the release 1.2 change on the routed 1.1 top, as the flow variant `eco` of the top |
| `make signoff-ebp_top_eco`, `bench-ebp_top_eco` | the sign-off of the changed top, or its bench, coverage and mutants alone (what CI runs in place of the frozen top's) |
| `make checks-eco`, `flat-timing-eco`, `views-eco`, `drc-eco` | the own layout checks, flat timing, hand-off views (build/views-1.2) and the DRC of the rerouted wires' windows with the changed top |
| `make trace-scan-out` | the stages of the slice's `scan_out` paths at the slow corner |
| `make model` | the Murphi models (needs Rumur from Debian) |
| `make sim TEST=workload` | one testbench run in the simulator |

build/ is where everything is built; it may be a link to a larger disk.

## Documents

- [doc/specification.rst](doc/specification.rst): structure, pipeline, floorplan, clocking and the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and what happens wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review cases, their fixes and the tests that cover them.
- [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models and what they leave out.
- [doc/verification.rst](doc/verification.rst): the reference model, the testbench runs and their figures.
- [doc/budgets.rst](doc/budgets.rst): the partitions' port budgets, and [doc/budget_sheet.rst](doc/budget_sheet.rst), the sheet of every port generated from flat timing.
- [doc/integration.rst](doc/integration.rst): hand-off views and integration notes.
- [runs/](runs/): the table of layout runs and the records of the runs that decided something.
