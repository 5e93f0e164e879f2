Release 1.4: the 1.2 GHz grade
==============================

Release 1.4 runs ``core_clk`` at 0.833 ns (1.2 GHz, the LPDDR5X-9600 controller clock at 1:8), 104 ps less than release 1.3, with the same function, ports, ``ahb_hclk``, scan shift, corners, derates, uncertainty and port delays.
Release 1.3 (``0990716``) stays the 1.067 GHz release.
The testbench is the locked release 1.2 testbench, unchanged, which the sign-off runs at the first clock's period.
What release 1.3 misses at 0.833 ns, by class, is in the run record Release 1.3 at 0.833 ns, and the plan that answers it in the chapter Specification, The 1.2 GHz grade.

Layout runs
-----------

Every run below was made with ``make route-LEVEL`` (``PNR_THREADS=4``) in one build folder, and the figures are the flow's own (``routed_figures.txt``) unless a row names the sign-off.
Runs 74 to 79 are in the run record Scan order on the final placement and runs 80 to 82 in the run record Slice routing: SRAM pin access, both made in builds of their own on two threads.
The commits of the pin access change call its runs 74 to 76, and they were numbered 80 to 82 when the two records were joined.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - setup
     - hold
     - what it decided
   * - 83
     - slice
     - release 1.3's inputs at 0.833 ns, with ``scan_en`` and ``test_mode`` at the shift period in the flow's merged session and a 15 ps setup repair margin
     - +35.1 ps
     - +11.7 ps
     - the slice closes by cell choice alone, at 4.5% SLVT; the router left 30 faults at the SRAM pins, which the ECO stage cleared
   * - 84
     - front-end
     - one-hot read pointer, bank select register, AXI4 inputs at 545 ps
     - +2.6 ps
     - +15.1 ps
     - ``axi_arready`` into ``u_read`` binds; the first placement at 0.833 ns read -105.6 ps there and -232.8 ps on ``scan_en``
   * - 85
     - top
     - on runs 83 and 84
     - -16.3 ps
     - +5.8 ps
     - only the scan ports in ``func`` fail, into and out of the far slices
   * - 86
     - slice
     - the scan order on the final placement
     - +39.3 ps
     - +12.1 ps
     -
   * - 87
     - front-end
     - the scan order, and ``axi_arready`` from the top's register slice at 500 ps
     - +11.6 ps
     - +4.7 ps
     -
   * - 88
     - top
     - the read address register slice, kept over the whole south margin under the front-end
     - -53.8 ps
     - +13.1 ps
     - the region sent the read data's port buffers 60 um up the west margin (``axi_rdata[5]`` into the front-end)
   * - 89
     - top
     - the region over the read address pins only, and the setup of scan data cut in ``func``
     - +32.7 ps
     - +4.7 ps
     - the first flat timing of the grade, on runs 86, 87 and 89, closes at +13.3 ps (round 2 of the chapter Port budgets)
   * - 90
     - slice
     - the pin access hook on the scan-ordered slice (run record Slice routing: SRAM pin access)
     - +29.6 ps
     - +10.1 ps
     - the detailed route ends with no violation before the ECO stage, which changes nothing; the release slice
   * - 91
     - top
     - on runs 87 and 90
     - +19.9 ps
     - +12.8 ps
     - the release top; flat timing on runs 87, 90 and 91 gives +14.3 ps

The front-end's first placements at 0.833 ns show the read port's cause.
With release 1.3's RTL ``axi_arready`` met an increment of the read pointer and a select of the held or loaded contents, nine gate levels after the port buffer (placed -105.6 ps at the 580 ps budget).
A pointer with its next value in a register of its own gave -54.6 ps, because synthesis folded the load back into the increment, and the one-hot ring -40.9 ps, with the ready still reaching 53 registers through an OR, a buffer tree and the load mux.
Routed at 580 ps, that layout read -48.4 ps, captured 37 ps before the mean clock arrival, and at 545 ps +2.6 ps (run 84).
The reading of the plan (Review of the 1.2 GHz grade, R4-01) showed from release 1.3's flat timing that the top's port buffer and gate and the clock offset between the levels take the rest of the 803 ps, so no budget split closes the port in flat timing.
The register slice at the top moves the port's ready onto the top's own registers beside the pins, where run 89 and the flat timing give +32.7 and +13.3 ps.

Scan ports in ``func`` (run 85, -16.3 ps) run from the top's west edge around the front-end's north end to the far slices, about 350 um and 200 ps of repeaters, behind the slice's input buffer and three hold buffers that its own shift hold at a minimum delay of 0 needs.
With ``scan_en`` held low in ``func`` these paths carry no data into any register, so their setup is cut in the top's functional constraints, with the bench's assertion that ``scan_en`` is low in every functional run, and the mode ``shift`` times them at 10 ns.

Release runs
------------

The release was run as ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` in a clean checkout of ``0a3e8fa`` with an empty build/, after the sign-off record of these layouts had been written by runs of the main build with ``--record`` (a release run may not record).
It rebuilt layout runs 90, 87 and 91 exactly: the final DEF of every level has the same checksum as the main build's.
The slice and the front-end gave SIGNOFF PASS with 29 checks each, and the own checks, flat timing and the views check (30 items) passed.
The top failed one check, ``crossings``: with the setup of scan data cut in the functional constraints, the 20 partition scan inputs became untimed inputs there, which the check asks to have listed.
The top's configuration gained an entry of scheme ``other`` for them at ``b3562a4``, which changes no build input, and the top's sign-off was run again with ``--release`` in the same checkout at ``b3562a4`` on the same layouts: SIGNOFF PASS with 30 checks, the record among them.
Its excerpt and the partitions' are in ``runs/signoff-ebp_top.txt``, ``runs/signoff-ebp_slice.txt`` and ``runs/signoff-ebp_frontend.txt``.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of its clean build at ``0990716`` at 0.937 ns, and release 1.4's those of the release runs above at 0.833 ns.
Setup is at SS, hold the worst of SS and FF, at the level's own sign-off; flat figures are from the own flat timing.
Power is the sign-off's power check at the workload's sustained window at TT, and its SRAM part is an estimate, because the macros' views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.3
     - slice 1.4
     - front-end 1.3
     - front-end 1.4
     - top 1.3
     - top 1.4
   * - period
     - 0.937 ns
     - 0.833 ns
     - 0.937 ns
     - 0.833 ns
     - 0.937 ns
     - 0.833 ns
   * - setup (SS)
     - +50.0 ps
     - +36.4 ps
     - +27.1 ps
     - +8.6 ps
     - +41.0 ps
     - +19.7 ps
   * - hold (SS and FF)
     - +8.8 ps
     - +11.1 ps
     - +16.9 ps
     - +9.0 ps
     - +12.2 ps
     - +12.3 ps
   * - flat setup (SS), hold (SS, FF)
     - 
     - 
     - 
     - 
     - +25.1, +30.7, +9.9 ps
     - +14.3, +29.9, +9.7 ps
   * - power at the workload (TT)
     - 72.96 mW
     - 76.94 mW
     - 56.88 mW
     - 59.22 mW
     - 352.5 mW
     - 371.4 mW
   * - synthesized cells
     - 30,027
     - 31,324
     - 13,317
     - 13,239
     - 6,492
     - 6,813
   * - placed cells
     - 35,258
     - 36,170
     - 18,859
     - 17,763
     - 10,736
     - 11,231
   * - SLVT share
     - 3.5%
     - 5.7%
     - 7.7%
     - 4.4%
     - 2.8%
     - 3.2%
   * - die area
     - 18,196 um2
     - 18,459 um2
     - 18,140 um2
     - 18,140 um2
     - 121,302 um2
     - 122,700 um2
   * - static IR drop
     - 0.34%
     - 0.37%
     - 0.40%
     - 0.41%
     - 0.85%
     - 0.86%

Power by group
--------------

The tables of the generated record Power of release 1.4 by group and unit (runs/power-1.4.rst) compare each level with release 1.3.
The engine's power rises by 5.4%, from 352.5 to 371.4 mW, less than the 12.5% of the higher clock, because the SRAM figures that the limits fix (``power.macro_mw``) do not scale with the clock and the macro clock gates keep the unselected macros still.

Targets
-------

Every target of the release, with the run that gave it. Figures through the SRAM macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - result
     - run
   * - setup at SS 0.63 V 100 C, 5% OCV, 30 ps
     - 0.833 ns at every level
     - slice +36.4, front-end +8.6, top +19.7 ps
     - release runs
   * - hold at SS and FF, 8 ps
     - at least 0
     - slice +11.1, front-end +9.0, top +12.3 ps
     - release runs
   * - flat timing, one slice layout in four contexts, func and shift
     - at least +10 ps of setup
     - setup +14.3 ps (SS), hold +29.9 ps (SS) and +9.7 ps (FF); shift setup +6.79 ns
     - own flat check of the release build
   * - port budgets in two rounds, one set closing in all four contexts
     - two rounds, worst-context slack per port
     - round 1 derived at 803 ps, round 2 from the first flat timing (runs 86, 87, 89) keeps every group; 57 ports in the sheet
     - chapter Port budgets, Port budget sheet
   * - static IR drop
     - 1% in a partition, 2% at the top
     - slice 0.37%, front-end 0.41%, top 0.86%
     - release runs
   * - SLVT share
     - at most 28% at each level
     - slice 5.7%, front-end 4.4%, top 3.2%
     - own check of the release build
   * - starting utilization
     - slice 52%, front-end 54%
     - 51.8%, 53.7% at the floorplan
     - floorplan check of the release build
   * - channels
     - at most 12 um
     - 12.000 um, 11.976 um in the cross
     - floorplan check of the release build
   * - die area
     - slice 19,030, front-end 18,980, top 126,780 um2
     - 18,459, 18,140 and 122,700 um2
     - release runs (goals)
   * - power at the workload at 1.2 GHz
     - top at most 462 mW
     - 371.4 mW (release 1.3: 352.5 mW)
     - release run of the top
   * - cache hit to every slice's count read
     - at most 7 cycles
     - 6 cycles
     - own check latency
   * - throughput, 2,048 to 4,096-index bags, 90% hits, 64-cycle latency
     - at least 0.95 index a clock
     - 1.0000 at 89.51% hits and 72.3 cycles mean latency
     - release runs (bench)
   * - back-to-back 1,024-index bags
     - one index a clock
     - 1.0000
     - release runs (bench)
   * - coverage of lines and branches
     - at least 90%
     - 100% and 100% at every level
     - release runs
   * - mutants caught
     - 85% of all, 70% in control
     - top 30 of 30 and 18 of 20, slice 29 of 30 and 20 of 20, front-end 29 of 30 and 19 of 20
     - release runs
   * - full scan, every chain shifting; no unknown control output after reset
     - every chain, 0 unknown
     - 4, 4 and 24 chains shift; 0 unknown samples
     - own checks of the release build
   * - chain ends within 20 um of their ports
     - every chain
     - 6.5, 16.1 and 8.8 um at worst
     - own check scan_order
   * - equivalence of every netlist
     - proved
     - equiv and rtl pass at every level
     - release runs
   * - spare cells, every kind within 25 um of every register
     - at least 1%
     - slice 1.11%, 13.2 um; front-end 1.24%, 20.4 um; top 2.32%, 23.1 um
     - own check of the release build
   * - slice detailed route before the ECO stage
     - no violation
     - 0 (24 before the pin access change)
     - layout runs 80 to 82 and 90

Not checked
-----------

- The own DRC check of the windows that the sign-off's draws missed (``scripts/drc_undrawn.py`` on the release build's GDS, with the window records of its drc runs in runs/drc-windows-1.4, generated by ``scripts/drc_windows.py``) passed on the front-end's 151 windows and failed on the slice's 156 with one marker of GATE.ACTIVE.S.4 in window 10,3, at the abutment of an ``AO211x2_ASAP7_75t_SL`` and a filler cell (runs/drc-undrawn-1.4, signoff/pending ``drc-undrawn-slice``); the marker was not traced, and the top's undrawn windows were not checked.
- Density 0.60 was not laid out again on the slice, and each layout ran with the flow's one placement seed.
- The slice's hold repair keeps its 10 ps margin; whether 15 or 20 ps now route clean at the SRAM pins was not tried.
- The front-end's sign-off setup is +8.6 ps, on ``axi_rdata`` into its pin registers behind five hold buffers; flat timing keeps +14.3 ps there.
- The comment in the front-end's constraints on ``axi_arready`` keeps the 130 ps estimate (chapter Port budgets, R5-05).
- The top's repair reads the partitions' views, and the flat timing is the own check of paths across the levels; the sign-off command does not time them flat.
- The extra benches (``tests/merge_age``, ``tests/read_ready``) run inside the mutant checks and do not count at a release.

CI
--

``bash .ci/run`` with ``CI=true`` and no HOME, in a fresh clone of ``0a3e8fa`` with the locked files that the lock check compares beside it, as CI has them, passed its 12 steps in 686 s while the release build ran beside it, and again at ``56bae04`` (the release record and README, no build input changed) in 765 s.
A first attempt at ``0a3e8fa`` was stopped after a few seconds, because its clone lacked those locked files; its log shows its step logs missing and "1 passed, 11 failed", and it is not a result.

