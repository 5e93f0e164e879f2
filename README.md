# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.067 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level](runs/ebp_top_routed.png)

The design is **not signed off**: no level has a whole sign-off run with SIGNOFF PASS yet.
What is closed and what is open is listed below.

## Targets and results

Figures come from the sign-off command's timing and layout groups on the routed layouts, unless the row says otherwise, at commit `COMMIT` of this repository.

| target | specification | result | source |
|---|---|---|---|
| clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.937 ns | slice +0.033 ns, front-end +0.066 ns, top +0.018 ns | slice: `signoff run signoff/ebp_slice.toml --only timing,layout`; front-end: whole run less coverage and mutants; top: run 30 (runs/top-floorplan.rst) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +0.002 ns, front-end +0.012 ns, top +0.017 ns | as above |
| static IR drop | 1% in a partition, 2% at the top | slice 0.46%, front-end 0.75%, top 0.32% | as above |
| SLVT share of cells | <= 28% at each level | slice 4.2%, front-end 2.0% (final layouts); 0% in synthesis at every level | `scripts/vt_share.py` |
| starting utilization | slice 52%, front-end 54% | 51.9%, 53.7% | runs 21 and 19 |
| channels between partitions | <= 12 um | 12.0 um front-end to slices, 12.024 um in the cross (open) | runs/top-floorplan.rst |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles | `make checks-rtl` (latency check) |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 0.9999 at 90.42% hits and 72.2 cycles mean latency | testbench `+test=workload` in the sign-off bench check |
| back-to-back 1,024-index bags | one index a clock | 1.0000 | testbench `+test=rate_1024` |
| coverage of lines and branches | >= 90% | 100% and 100% | `signoff run signoff/ebp_top.toml --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff run signoff/ebp_top.toml --only mutants` |
| planned size | 124,000 cells | 3,800 top + 13,400 front-end + 4 x 29,700 slice (synthesis) | `make synth` |

## Closed

- Specification (doc/), reference model (model/), Murphi models of the miss and bag protocol (`make model`), RTL of all three levels, and the self-checking testbench, whose eleven runs pass.
- Synthesis, equivalence of each synthesized netlist and of the slice's placed netlist with scan to the RTL.
- Slice and front-end placed, routed, with scan chains stitched, GDS, and the sign-off command's timing and layout groups passing.
- Front-end: every check of a whole sign-off run except coverage and mutants (run at the top) passes but `gatesim` and `structure`, which are open below.
- Top placed and routed with the partitions as blocks, with GDS.

## Open

- Gate-level simulation fails from the all-ones start state, because the testbench judges the pooled output before the reset has acted.
- The top's electrical check failed on a front-end output pin whose port buffer sat 163 um inside; the front-end's constraints now hold its outputs to 200 ps, and the front-end and top layouts are being rebuilt.
- The cross between the slices is 12.024 um wide, 24 nm over the 12 um limit, because the slices are snapped to the placement grid.
- No whole sign-off run of the top, no flat timing across the levels, no scan shift simulation of the routed top, and no second round of port budgets.
- signoff/pending lists every miss with its figure.

## Use

The project needs the sign-off command `signoff` (version 1.6d), OpenROAD, Verilator, KLayout and the OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`; the synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in [tools/README.rst](tools/README.rst).

| command | result |
|---|---|
| `make test` | what CI runs (`bash .ci/run` installs and then calls it): the sign-off bench groups of every level, with coverage and mutants at the top, the slice through placement with its floorplan check, equivalence of its placed netlist, the early sign-off of every level, the own RTL checks and the model's tests |
| `make synth` | synthesis of the three levels into build/ |
| `make route-ebp_slice`, `route-ebp_frontend`, `route-ebp_top` | each layout to GDS |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, partitions first, and the own checks |
| `make model` | the Murphi models (needs Rumur from Debian) |
| `make sim TEST=workload` | one testbench run in the simulator |

build/ is where everything is built; it may be a link to a larger disk.

## Documents

- [doc/specification.rst](doc/specification.rst): structure, pipeline, floorplan, clocking and the main sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and what happens wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review cases, their fixes and the tests that cover them.
- [doc/protocol_model.rst](doc/protocol_model.rst): the protocol models and what they leave out.
- [doc/verification.rst](doc/verification.rst): the reference model, the testbench runs and their figures.
- [doc/budgets.rst](doc/budgets.rst): the partitions' port budgets.
- [runs/](runs/): the table of layout runs and the records of the runs that decided something.
