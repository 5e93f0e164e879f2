# Sharjah-EBP

Sharjah-EBP is the codebook-compressed embedding-bag pooling engine of a recommendation inference accelerator, built in ASAP7 at 1.067 GHz.
Table rows are product-quantized into sixteen 8-bit codes, and for every bag of weighted row indices the engine returns the 128 INT32 values of the weighted sum of the bag's reconstructed rows.
It counts each subspace's weights into 32-bit bins at one index a clock, fetches cache misses over AXI4 and retires them out of order, and drains the touched bins through radix-4 Booth multiply-accumulate lanes.
The top level `ebp_top` holds a front-end partition `ebp_frontend` and one slice layout `ebp_slice` placed four times, with 57 SRAM macros.

![routed top level](runs/ebp_top_routed.png)

The slice and the front-end are signed off: a whole run of the sign-off command gives SIGNOFF PASS at each.
The top level is **not signed off**: its whole run meets every timing, function and layout check but four (static IR drop, one M4 spacing rule inside a slice, two tie-net shorts in LVS, and structure, since mended), which stand in signoff/pending.

## Targets and results

Figures come from the whole sign-off runs made on the files of commit `67e40b8` (runs/signoff-*.txt, runs/signoff.csv): the slice of layout run 21, the front-end of run 32 and the top of run 36, unless the row says otherwise.

| target | specification | result | source |
|---|---|---|---|
| clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 0.937 ns | slice +0.033 ns, front-end +0.060 ns, top +0.041 ns | whole sign-off runs |
| hold at SS and FF, 8 ps uncertainty | >= 0 | slice +0.002 ns, front-end +0.017 ns, top +0.014 ns | whole sign-off runs |
| flat timing, four slice contexts | >= 0 | setup +0.024 ns, hold +0.009 ns (FF) | `scripts/flat_check.py`, runs/checks.rst |
| static IR drop | 1% in a partition, 2% at the top | slice 0.48%, front-end 0.89%; top 5.5% (run 36), 3.66% (run 37): **open** | whole runs; run 37 in runs/top-floorplan.rst |
| SLVT share of cells | <= 28% at each level | slice 3.0%, front-end 2.0%, top 3.2% | `scripts/vt_share.py` on the final layouts |
| starting utilization | slice 52%, front-end 54% | 51.9%, 53.7% at the floorplan | runs 21 and 32 |
| channels between partitions | <= 12 um | 12.000 um, and 11.976 um in the cross | `scripts/check_floorplan.py` on run 36 |
| cache hit to every slice's count read | <= 7 cycles | 6 cycles | `scripts/rtl_check.py latency` |
| throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency | >= 0.95 index a clock | 1.0000 at 89.51% hits and 71.8 cycles mean latency | testbench `+test=workload`, sign-off bench check after the workload change |
| back-to-back 1,024-index bags | one index a clock | 1.0000 | testbench `+test=rate_1024` |
| coverage of lines and branches | >= 90% | 100% and 100% | whole runs |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | whole runs |
| planned size | 124,000 cells | 6,500 top + 13,400 front-end + 4 x 29,700 slice in synthesis (139,000) | runs/signoff.csv |

## Closed

- Specification (doc/), reference model (model/), Murphi models of the miss and bag protocol (`make model`), RTL of all three levels, frozen at `9b04c7d`, and the self-checking testbench, whose eleven runs pass on the RTL and, from every start state, on the synthesized and final netlists.
- SIGNOFF PASS for `ebp_slice` and `ebp_frontend`, with scan stitched, GDS, LVS and the kit's DRC deck.
- Top placed and routed with one slice layout in four places and the front-end, GDS merged; its timing, function, equivalence, crossings, levels and routing checks pass.
- Own checks: latency, four-state reset, SLVT share, scan shift through every chain at every level, flat timing, channel widths (runs/checks.rst); port budgets in two rounds (doc/budgets.rst).

## Open

- Top static IR drop over 2%: the partitions' power enters the top's grid at one terminal each, and one M7 strap carries it (runs/top-floorplan.rst, runs 36 and 37).
- Top DRC: 34 markers of rule M4.S.2 at a codebook column's pins inside the slice; the slice's own DRC samples a fifth of its windows and did not see them. A new slice layout is needed.
- Top LVS: the front-end's constant outputs share a tie net inside it; one tie cell or buffer for each is needed in a new front-end layout.
- Run 37 (the denser grid) has had no whole sign-off run; its DRC and LVS were run alone.
- `make signoff` was not run from a clean checkout in this pass; each level was built and signed off step by step from the same committed files.

CI (`bash .ci/run` on a fresh clone of the landed files, with an empty home folder) passed all twelve steps in about 13 minutes.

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
