Design review
=============

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (see Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Hit H, a miss bubble, then hit H again: the second read is sampled at the edge that writes the first sum and returns the old word, while the sum register holds the bubble, so the first weight is lost. Codes c, d, c in banks A, B, A fail alike.
     - high
     - Forward from the sum register and from the word being written, newest first.
     - ``test=forward`` (same code at gaps of 0 to 3 cycles, alternating banks)
   * - DR-02
     - A one-index bag: the end bit reaches the slice with the update, the drain reads the bin before its write and returns a stale count.
     - high
     - The end bit travels down the count pipeline behind the last update, and the drain starts when it leaves the write stage. The touched bit is set at the read.
     - ``test=forward`` (one-index bags, last update on the first code drained)
   * - DR-03
     - Bag N is a miss then a hit and bag N+1 one hit: N+1 ends first and the pooled results leave in the wrong order.
     - medium
     - End bits are sent in bag order.
     - ``test=order``
   * - DR-04
     - Eight lanes at 1,024-index bags: 1,005 touched bins plus about 110 cycles of tail give 0.92 index a clock.
     - high
     - A bank is released when every slice's drain has read its last bin, not after the gather. ``LANES`` is 8 or 16, kept by the measured 1,024-index rate and then by size.
     - ``test=rate_1024``, ``test=workload``
   * - DR-05
     - Five to seven lanes still take two cycles a bin, and extra lanes would be logic added for size.
     - high
     - ``LANES`` is 8 or 16 only.
     - First synthesis record of the slice at both values (runs/)
   * - DR-06
     - 64 reads outstanding, a core reset, then a new miss takes id 0 and the old reply for id 0 is pooled under the new row.
     - high
     - ``core_rst_n`` also resets the AXI4 port, whose memory side drops outstanding reads. ``ahb_hresetn`` never resets the core domain.
     - ``test=core_reset`` (64 reads outstanding, then misses that reuse every id)
   * - DR-07
     - The pipelined reset reaches ``idx_ready`` and ``axi_arvalid`` late, so transfers are taken in reset, and the AHB slave's two-flop release drops a write in the first cycle.
     - high
     - The top closes the AXI4 port at once and ``idx_ready`` and ``pool_valid`` ahead of the partitions' reset (see R2-3). The AHB slave resets on ``ahb_hresetn`` directly. Minimum reset lengths are specified.
     - ``test=core_reset``, ``test=ahb_reset``, ``test=both_resets``
   * - DR-08
     - A clock-gated touched map misses the synchronous reset, so after a reset in mid-bag a one-index bag in that bank adds stale counts.
     - medium
     - The clock gate wrapper forces its enable on while its domain is in reset.
     - ``test=core_reset`` (reset mid-bag, then a one-index bag in that bank); the four-state simulation after reset
   * - DR-09
     - An error reply with zero data is cached, and every later index of that row adds centroid 0 with no error.
     - medium
     - No cache fill for a reply whose ``rresp`` is not OKAY.
     - ``test=axi_error``
   * - DR-10
     - One inner column of a data bank, four tag banks and the miss table is 280 um, taller than the 262 um front-end.
     - medium
     - Inner column of a data bank, the miss table and two tag banks (196 um); two tag banks against the east edge.
     - Floorplan check of the placed front-end
   * - DR-11
     - Slice macros on the south edge cannot face the logic, and 437 um of macro height does not fit one column.
     - medium
     - Four MY columns along the west edge with 4 um pin channels, logic by the corner pins.
     - Floorplan check of the placed slice; global route overflow of the slice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Read as a level, ``bank_free`` is high after reset, so three one-index hit bags on clocks 0, 1 and 2 let bag 2 into bank 0 before bag 0's update reaches the slices. Read as an AND of per-bag pulses, slices that touch 3 and 200 bins never pulse together and bag 2 waits forever.
     - high
     - The front-end marks a bank busy at its bag's first index. Each slice pulses ``bank_free`` once a bag, the top latches the four pulses of each bank and pulses the front-end once all are in.
     - ``test=order`` (one-index bags on consecutive clocks; bags whose subspaces touch 1 and 200 bins)
   * - R2-2
     - Row 5 of table A is cached, software changes the base to table B while stopped and idle, and row 5 still hits with table A's codes. An invalidation given with reads outstanding is undone by a late fill.
     - high
     - A write of the table base clears every cache line, as does a core reset. The invalidation command is served only while stopped and idle, and ``idx_ready`` stays low until it has finished.
     - ``test=registers`` (base change with a row cached under the old base)
   * - R2-3
     - An asynchronous close of ``idx_ready`` or ``pool_valid`` lands inside the setup window of a source that ``core_rst_n`` does not reset, and no timing check sees it because the reset is an asynchronous port.
     - medium
     - Both edges of ``core_rst_n`` are synchronized for these two gates, which are driven from a ``core_clk`` register with timed paths to the ports. The logic behind them enters reset two edges after they close.
     - ``test=core_reset`` (edge-exact check of the gates); port timing of ``idx_ready`` and ``pool_valid`` in mode ``func``

Changes to the plan
-------------------

R2-1 changes ``bank_free`` from a level to a pulse with a latching join in the top, and R2-3 moves the close of ``idx_ready`` and ``pool_valid`` from the asynchronous synchronizer to a synchronous one.
Both were checked against the first review's cases: DR-04 still holds, because the bank is released at the drain's last read, and DR-07 still holds, because the AXI4 port closes at once and the index and pooled ports close before the logic behind them enters reset.

Review of the layout changes
----------------------------

Four changes made after the RTL freeze were read once, independently of the work that made them, against the requirements, the plan, the chapters Specification (Floorplan, Partitions and Power), Interface and Port budgets, the ASAP7 technology LEF and the kit's SRAM LEF views.
They are the top's grid (commits ``e8ae786`` and ``e50772d``, with the run record Top static IR drop), the front-end's constant outputs and the SRAM pin-edge vias (commit ``64a1ae7``), and the round 2 port budgets (commits ``d2b3cb4`` and ``eb88334``).
The layouts read are the top's run 44, the front-end's run 42 and the slice's run 43, with the ir check files of the grid attempts.
No layout or sign-off job was run for this reading, and the whole sign-off of run 44 had not been run when it was made.

The top's grid matches its table.
The DEF of run 44 has M7 straps of 0.544 um every 2.7 um over each partition and every 10.8 um in the channels, M8 straps of 1.6 um every 5.4 um with gaps of 1.0 and 1.2 um, M9 straps of 2.0 um every 10.8 um, and cut arrays of 4 x 7, 21 x 7 and 14 x 18.
The kit's width table does cap M7 at 0.544 um, and it asks 1.0 um beside M8 wider than 1.0 um over runs longer than 1.8 um.
The derivation's figures follow from the ir check's sheet resistances: 153 mA over 25 pins is 6.1 mA, 0.38 ohm per square over 0.288 um is 1.32 ohm/um, 28 cuts of 8.2 ohm are 0.29 ohm, and a pin's current divided between the two nearest straps gives 1.8 to 6.3 mV at 2.7 um and about 22 mV at 10.8 um.

The constant outputs were found correct.
In the front-end's final netlist each of the 17 constant AXI4 outputs has a tie cell of its own (15 low and 2 high, as the fixed values 0, 4 and 1 in the chapter Interface ask), neither partition's netlist has an assignment or two ports on one net, and the slice's ``scan_out`` bits, tied low through one tie cell after synthesis, are each driven by their own chain end after stitching.
No tie net drives several ports any more, so the shorts that the top's LVS of run 37 read there (the front-end's ``axi_araddr[3:0]``, and ``axi_arsize[2]`` with ``axi_arburst[0]``) cannot recur, although the top's LVS of run 44 has not been run.

The pin-edge reach of 0.1 um is enough for every SRAM type and orientation.
The hook measures in the partition's own coordinates, which mirroring the partition at the top does not change, and a via kept 0.1 um from a pin stands at least 89 nm from a wire whose via enclosure extends 11 nm beyond the pin, against 40 nm of M4 end-of-line spacing and 72 nm beside wide M4.
Apart from the vias of LR-07, no supply via remains within 0.1 um of an SRAM pin in either partition, and every SRAM supply strap keeps at least two vias.

Each moved budget follows from the round 2 table by the stated rule, for example (239.9 + 66.5) / 2 = 153 ps, rounded down to 150 ps, for ``idx_valid`` (600 ps).
The front-end's constraints equal the table, the slice's constraints equal round 1, and the reasons given for keeping a group agree with the margins in the chapter Port budget sheet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - proposed fix
     - covered by
   * - LR-01
     - The run record Top static IR drop says that run 44 reads the figures at its end, but its row points to ``runs/signoff-ebp_top.txt``, which holds the whole run of run 36 (5.5% and 4.75%). The 1.32% and 1.09% of attempt C2 come from the grid drawn on run 37's routed top with the partitions of commit ``67e40b8``, not from run 44 with the front-end of run 42 and the slice of run 43, so the drop of the released top has not been measured.
     - medium
     - Run the whole sign-off of run 44 and enter its ir figures in the run record, the Power section and the README's open list. Until then the row should read "not measured".
     - ir check of the whole sign-off run of run 44
   * - LR-02
     - The Power table gives "half the partition's M6 pin pitch" as the reason for straps every 2.7 um. The M6 pins run horizontally and their 5.4 um pitch is vertical, while the M7 pitch is measured along each pin, so the two are unrelated. The pitch is set by the drop along a pin, which the paragraph below the table derives, and the run record and the grid commit give the same reasoning.
     - low
     - Give the drop along a pin (2 to 6 mV at 2.7 um, 22 mV at 10.8 um) as the reason in the table and the run record.
     - Reading of the Power section
   * - LR-03
     - The Power section says that the M8 crossings beside the middle each take about 6 mA. In attempt C2 each pin's current divides between the two straps beside the middle (78.7 and 48.7 mA of the slice's 153.5 mA cross V6 on the straps at x = 302.25 and 304.95 um in ``u_slice_1``), and each M7 to M8 crossing on the busier strap carries 3.2 to 3.3 mA.
     - low
     - Correct the figure to about 3 mA a crossing.
     - Current file of the ir check of attempt C2
   * - LR-04
     - The derivation ends at the V6 crossing and leaves out the M7 run from a pin to M8, which depends on the slice's orientation. VDD pins lie 0.5 um from an M8 VDD strap in the R0 and MY copies and 2.5 to 2.9 um in MX and R180, and VSS pins lie 2.1 to 3.3 um away in R0 and MY and 0.1 um in MX and R180. C2's worst nodes are in the far copies (VDD in ``u_slice_3``, VSS in ``u_slice_1``), where 3 mA a strap over 0.74 ohm/um of M7 adds about 2 mV.
     - low
     - Add the M7 run to the derivation and name the copies that set each rail.
     - Worst node of each rail in the ir check of run 44
   * - LR-05
     - With an offset of 0.2 um the first strap over each partition is VSS, centred 0.2 um inside the west edge, so 72 nm of it lies outside the outline and it meets no VSS pin (the pins start at 1.08 um). The last VDD strap of a slice overlaps the pins by 0.126 um and gets 4 x 1 cuts, and the front-end's last VDD strap (69.05 um) lies beyond its pins (68.04 um) and 0.2 um into the channel. The table gives 4 x 7 cuts at every crossing.
     - low
     - Set the offset from the pins' span so that every strap lies over the pins, or state the edge straps in the table.
     - DEF of the next top layout
   * - LR-06
     - The Floorplan section, like the plan, states that M7 is free above the partitions. Straps of 0.544 um for each net every 2.7 um, with 72 nm to a signal wire, take about 22 of the 42 M7 tracks in each 2.7 um, against about 22 of 169 in 10.8 um before. Run 44's global route has 1,272,309 M7 resources against 1,924,660 in run 37, at 2.96% use and with no M7 overflow, and the flow timed it at +29 ps setup and +14 ps hold, so the loss did not hurt this layout.
     - medium
     - Record in the Floorplan section that about half the M7 tracks above the partitions carry supply, and read the M7 use above the partitions in each top run.
     - Global route report of each top run
   * - LR-07
     - The pin-edge hook takes only SRAM pins of type SIGNAL. In the layout database the SRAMs' clock pins become CLOCK once the Liberty views are read (a short script that read the LEF and Liberty views of ``fakeregfile_128x64`` and ``fakeram7_256x32`` saw ``rclk``, ``wclk`` and ``clk`` as CLOCK and ``ren_in`` as SIGNAL), so vias beside clock pins are kept. One via in the slice (25 nm in x and 49 nm in y from ``rclk`` of ``g_subspace[3].u_subspace.u_bank0``) and two in the front-end (96 nm from ``clk`` of the tag banks 2 and 3) lie within 0.1 um. None is on the clock pin's own track, so no spacing fault follows in these layouts.
     - low
     - Select every SRAM pin that is not POWER or GROUND, and report the vias left within 0.1 um after the hook.
     - Script check of the final DEFs (no supply via within 0.1 um of an SRAM pin)
   * - LR-08
     - The Power section and the hook's comment say that a via at a strap's end stands 25 nm from the wire entering the pin. That holds for ``fakeram_256x128``, ``fakeram_256x64``, ``fakeram7_256x32`` and ``fakeregfile_128x64``, whose straps start at 0.048 um, but the straps of ``fakeregfile_64x64`` start at 0.096 um, 72 nm from its pins, and the hook clears them too.
     - low
     - State the distance for each SRAM type, or say that the hook clears every SRAM alike.
     - Reading of the SRAM LEF views
   * - LR-09
     - The chapter Port budget sheet shows round 1 in its round 2 column for the five groups that moved in the front-end (``idx_valid`` and ``idx_data`` 450 ps against 600 ps in the constraints, ``idx_ready`` 450 against 530, the AXI4 inputs 550 against 580, ``scan_in`` 450 against 570, ``scan_out`` 450 against 510). Running ``scripts/budget_sheet.py`` on the same flat reports with the current constraints changes exactly these 13 rows. The requirements ask for each port's budget in both rounds.
     - medium
     - Generate the sheet again from the current constraints.
     - A fresh generation of the sheet equal to the committed one
   * - LR-10
     - Round 2, and the slice's keeping of round 1 on ``res_valid`` and its scan groups, rest on flat timing of the partitions of commit ``67e40b8`` and the top's run 37. Since then the front-end was laid out with round 2 (run 42), the slice with the pin-edge hook (run 43) and the top with the new grid (run 44), so the closure of the three groups in all four contexts (160, 49 and 43 ps) is not shown for the release. The slice's constraints also assume 60 to 189 ps less outside delay on those groups than the top takes, so a slice layout that spends its inside margin passes its own sign-off and fails only flat.
     - medium
     - Run the flat timing on runs 42, 43 and 44, generate the sheet again, and state in the chapter Port budgets that a new slice layout is accepted only after flat timing of all four contexts.
     - Flat timing of the release in all four contexts
   * - LR-11
     - The comment on the front-end's index inputs explains the budget as the top's 375 ps, 75 ps for its buffer and gate and the 78 ps of early clock, which add to 528 ps, while the constraint is 600 ps, set by the half-margin rule. The AXI4 comment likewise gives the early clock as the reason for its 30 ps.
     - low
     - Say in both comments that round 2 sets the value from the flat margins.
     - Reading of the constraints
   * - LR-12
     - The chapter Port budgets says that each moved budget was checked by timing the partition alone, and that the slice keeps +24 ps. Since commit ``eb88334`` no slice budget moves, so the slice's figure belongs to round 1.
     - low
     - Drop the slice from that sentence, or say that it was timed with round 1.
     - Reading of the chapter Port budgets

The findings were then taken up as follows.
LR-01 is closed by the release run of run 44, whose ir check reads 1.32% on VDD and 1.09% on VSS (run record Top static IR drop).
LR-02, LR-03, LR-04 (in part: the copies that set each rail are named, the M7 run is not derived), LR-06, LR-08 and LR-12 are corrected in the chapters Specification and Port budgets.
LR-09 and LR-10 are closed by the flat timing of the release layouts, from which the Port budget sheet is generated again.
LR-05, LR-07 and LR-11 stand as listed: the edge straps and the vias beside the SRAM clock pins cause no fault in the release layouts, and the comments of the front-end's constraints are corrected at its next constraint change, because any edit of a partition's constraints lays it out again.
In release 1.1 they are closed (run record Release 1.1 layouts): every M7 strap over a partition lies over its pins in layout run 51, the hook clears and reports the vias beside every SRAM pin that is not a supply (none left in runs 45 and 46), and the comments give round 2's rule.

Review of the spare cells
-------------------------

The spare cells of commit ``3093cea`` were read once, independently of the work that placed them, against their requirement and the chapters Integration (Spare cells) and Specification (Floorplan, Resets).
The reading covered the common placement hook and each level's anchors, the ``SPARE_*`` settings, ``scripts/spare_check.py`` with its test, the placement logs, and the final DEFs and netlists of the release 1.1 candidate layouts, with the kit's cell LEF views and its typical RVT Liberty views.
Every figure below was computed from the final DEFs by a short script written for this reading, which shares no code with ``scripts/spare_check.py``.
That check was then run on the same DEFs for comparison.
No layout or sign-off job was run, and the dont_touch marks were not checked, because neither the DEF nor the netlist carries them.
During the reading the top's result folder was rewritten by a layout that already holds commit ``231b9b0``, which gives the reset synchronizers a cluster (its placement log names the cluster ``reset`` that only this commit defines).
The top's figures are therefore given for the candidate DEF (dated 13:17) and for the rewritten DEF (dated 15:22).

Every cluster at every level holds exactly the intended cells: two each of ``NAND2x1``, ``NOR2x1``, ``INVx1`` and ``SDFHx1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x2`` and ``BUFx4``, and one ``TIELOx1`` and one ``TIEHIx1``, all of the R flavour.
The slice has 40 such clusters, the front-end 22 and the top 21 in both of its DEFs.
The top places four instances of the one slice master, so the slice's clusters are in every copy.
Every input of every spare gate, and ``D``, ``SE`` and ``SI`` of every spare flip-flop, is on its own cluster's tie net with the polarity of the table in the chapter Integration.
The tie nets load nothing outside their cluster, and every spare output is open.
Every spare flip-flop clock is on a ``core_clk`` net of the tree, driven by a tree buffer at the same depth as the level's registers (6 buffers in the slice, 4 in the front-end, 10 or 11 at the top against 10 to 12 for its ``core_clk`` registers).
No spare flip-flop is in the scan chains of the slice, the front-end or the rewritten top.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare gates in standard cells
     - worst register, distance to a cluster's centre
     - ``scripts/spare_check.py``
   * - ``ebp_slice``
     - 40
     - 400 of 34,697 (1.15%)
     - ``u_recon.g_lane[2].u_lane.acc_carry``, 12.9 um
     - PASS, same figures
   * - ``ebp_frontend``
     - 22
     - 220 of 17,600 (1.25%)
     - ``u_merge.queue_codes[15][17]``, 16.8 um
     - PASS, same figures
   * - ``ebp_top`` (candidate)
     - 21
     - 210 of 12,850 (1.63%)
     - ``u_reset.port_open``, 80.3 um
     - not run (folder rewritten)
   * - ``ebp_top`` (rewritten)
     - 21
     - 210 of 11,202 (1.87%)
     - ``u_reset.port_open``, 70.3 um
     - FAIL, 70.3 um

The standard cells exclude tap, filler and decap cells and include the spares.
No spare cell overlaps a macro's 2 um halo, the slice's soft placement blockage over its macro columns or the top's monitor keep-out.
The nearest is the top's cluster ``cover8``, whose east edge stands 0.13 um clear of the front-end's halo.
In the candidate DEF every top cluster has between 56 and 716 of the top's own cells within 10 um of its centre, and the two west channel segments that hold almost no top logic (7 and 19 cells) have no cluster.
Every group named in the requirement has a cluster at the register nearest its median, and the final clusters lie within 0.9 um of the points logged at placement in the slice and the front-end.

``SDFHx1`` fits the design's control registers.
Every register of the three levels is an ``SDFH`` flip-flop, except the two ``DFFASRHQNx1`` of the top's AXI4 reset synchronizer, and the synchronous reset is a gate in front of ``D``, which the cluster can supply.
The tie scheme gives the lowest leakage state of the kit's Liberty views for ``NAND2x1`` (54.0 pW with both inputs low), ``NOR2x1`` (31.2 pW, high) and ``OAI22x1`` (68.5 pW, high), but not for ``AOI22x1`` (SR-04).
Joining the spare clocks to the tree is a stated choice with its reason, and it holds except beside the AHB slave (SR-05).

The top misses the 25 um reach (SR-01).
``place_spares`` drops every register within 3.5 um of a macro (the 2 um clearance and a 1.5 um margin) from the registers that it covers, and at the top these are 853 of 2,801 registers in the candidate's final positions, among them the reset and register-block logic in the 8 um margins.
Commit ``231b9b0`` adds the reset lane only as an anchor.
Its median lands on a synchronizer at the south-west corner, and the coverage step still leaves out the lane registers, so ``u_reset.port_open``, by the west edge at mid-height, stays 70.3 um from a cluster.
``scripts/spare_check.py`` is run by ``make checks-layout``, but no run on the release layouts is recorded, and the README holds none of the figures that the chapter Integration places there (SR-02).
The check would also pass several faulty clusters (SR-03).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - proposed fix
     - check
   * - SR-01
     - The top breaks the 25 um reach. In the candidate DEF ``u_reset.port_open`` is 80.3 um, ``u_regs.write_codebook_low`` 28.1 um and ``u_reset.register_srst_n`` 27.3 um from a cluster, and 23 registers exceed the 20 um placement reach. In the DEF written with ``231b9b0`` ``u_reset.port_open`` is 70.3 um and ``u_regs.write_codebook_low`` 28.2 um away.
     - high
     - Cover every register in the coverage step, and move a site that falls beside a macro out of the halo into the register's own rows. Then lay the top out again.
     - ``scripts/spare_check.py`` on the next top DEF
   * - SR-02
     - No run of ``scripts/spare_check.py`` on the release layouts is recorded. No log is in the build cache, and neither the run record of the checks nor the README gives spare figures, although the chapter Integration says that the README holds them. The top's failure went unseen.
     - medium
     - Run ``make checks-layout`` on the release layouts, and enter each level's verdict, share and worst register in the README.
     - Check log of the release layouts
   * - SR-03
     - ``scripts/spare_check.py`` passes a cluster with an extra cell of a known kind (it asks only for minimum counts), an input left unconnected (only connected pins are read), an input on the wrong tie polarity, a functional cell loading a cluster's tie net (only spare pins are read), and a flip-flop clock on any net that no tie cell drives, a data net included. Its test has no case for any of these.
     - medium
     - Ask for exact counts, every input of the LEF view connected, the polarity of each cell kind, tie nets that load only their own cluster, and a clock net of ``core_clk``'s tree. Add a failing test case for each.
     - ``tests/test_spare_check.py``
   * - SR-04
     - The kit's typical RVT Liberty views give ``AOI22x1`` 109.4 pW with every input low and 68.5 pW with every input high, so the reason given in the chapter Integration does not hold for it. On the chip's 203 spare ``AOI22x1`` the difference is about 8 nW.
     - low
     - Tie ``AOI22`` inputs high, or give leakage only as the reason for ``NAND``, ``NOR`` and ``OAI``.
     - Reading of the Liberty views
   * - SR-05
     - The top's clusters ``cover8`` and ``cover10`` stand in the west margin among the AHB slave's registers, which are on ``ahb_hclk`` (86 registers), but their flip-flops are on ``core_clk``. A change in the AHB slave cannot use them without moving a clock connection after the tree, which the scheme sets out to avoid.
     - low
     - Connect each cluster's flip-flops to the clock of its anchor register.
     - Clock net of each spare flip-flop against its anchor's
   * - SR-06
     - The anchor comments give stale figures. At the top they give 14 clusters, 140 gates and 1.34% of 10,500 cells, against 21 clusters, 210 gates and 1.63% of 12,850 in the candidate DEF. In the front-end they give 1.18% of 18,600 cells, against 1.25% of 17,600.
     - low
     - Give the minimum count only, and take the figures from the check's log.
     - Reading of the hooks
   * - SR-07
     - The top's ``station`` and ``codebook_write`` clusters stand 1.5 um apart, because the codebook write registers are placed with the broadcast station. One cluster is spent twice.
     - low
     - Drop the ``codebook_write`` anchor, or merge it into ``station``.
     - Placement log of the next top layout

The findings were then taken up as follows, in the layouts of ``make signoff`` at ``85bb15a`` (runs 45, 46 and 51).
SR-01 is closed: the reset synchronizers and the port gate are lanes of the top's hook, with lanes every register is covered, and the top's worst register, ``u_gather.north_data[254]``, is 21.5 um from a cluster.
SR-02 is closed by the check's run in that ``make signoff`` (PASS at all three levels) and the figures in the README.
SR-03 is closed: the check asks for exact counts, every input connected, each kind's polarity, tie nets that load only their own cluster and a clock net on the flip-flops, with a failing test case for each.
SR-04 is answered in the chapter Integration, which gives leakage as the reason for NAND, NOR and OAI only; the AOI22 ties were kept, at about 8 nW.
SR-05 is closed: a cluster's flip-flops take the clock of its site's register, and three top clusters among the AHB slave are on ``ahb_hclk``.
SR-06 is closed by comments that give the minimum count with the figures of the 1.1 layouts, and SR-07 by one cluster for the station and the codebook write.
The clusters of run 51 were not read again independently.

Review of release 1.2
---------------------

The change of release 1.2 (narrow AHB reads) was read once, independently of the work that specified, patched, mapped and proved it.
The reading covered the specification change in the chapter Interface, the RTL patch against every combination of ``ahb_hwrite``, ``ahb_hsize`` and ``ahb_haddr[1:0]``, the ECO script and its record, the timing reports of the touched paths before and after, both netlists, the equivalence verdicts with their job files, the sign-off configuration of the changed top and the checks of its first partial sign-off run (``--only`` without the bench and DRC), and the logs of the own layout checks.
A truth table of the reading's own, computed from both netlists with the cells' functions over ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr[1:0]`` and ``ahb_haddr[11:6]`` (4,096 rows), gave no mismatch of the changed netlist against the patched size term or of the 1.1 netlist against the old one, and six mismatches each with the references swapped.
The testbench and model patches, the DRC windows, the SPEF and the GDS were not read, and no tool run was repeated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - id
     - finding
     - kind
     - how it was taken up
   * - ER-01
     - The RTL patch serves exactly the sizes and alignments that the chapter Interface gives, and changes nothing but ``refused``.
     - correct
     - none needed
   * - ER-02
     - The rewired cone of the OR4 ``_08167_`` computes the patched term, the OR5 ``_08165_`` loads only the OR4, no net is left undriven and no spare output stayed on an old net.
     - correct
     - none needed
   * - ER-03
     - The low tie net of cluster 20 now drives two OR5 inputs about 15 um outside the cluster, against the chapter Integration's statement that a change cuts only wires inside a cluster, and the script left dont_touch cleared on the used cells and tie nets.
     - risk
     - The script sets dont_touch again on the five gates and both tie nets, and the chapter Integration (Spare cells used by release 1.2) names the tie net and what a later change must keep.
   * - ER-04
     - The text said the change costs no scan coverage, but six stuck-at faults of the new cone become undetectable, because their pins share a net or a tie with another pin of the same gate.
     - remark
     - The chapter Integration now says the chains are unchanged and names the six faults; no fault simulation was run.
   * - ER-05
     - The touched paths keep 532.9 ps of setup (657.9 before) and 24.9 ps of hold (19.0 before), because the size bits now go to cluster 20 and back.
     - correct
     - none needed
   * - ER-06
     - The script looks up the ports' nets, the inverse of ``hsize[1]`` and the two gates, but assumed the OR4's other inputs and the OR5's fanout, and the cluster by name.
     - remark
     - The script now stops unless the OR4 reads exactly ``hsize[0]``, the inverse of ``hsize[1]``, ``hsize[2]`` and the OR5, the OR5 loads the OR4 alone, and every used spare is still tied and open. The cluster is still chosen by name, and its distance is judged by the timing lines of the record.
   * - ER-07
     - The proof covers functional mode only (``scan_en`` and ``test_mode`` at 0, no glitch search, the partitions at their pins), and the negative run was kept only in a scratch folder.
     - remark
     - The run record of release 1.2 quotes both verdicts and these limits.
   * - ER-08
     - The partial sign-off run read is not a sign-off: ``levels``, ``goals`` and ``record`` failed for want of the partitions' runs, the bench figures and a recorded row, and the bench and DRC were not run.
     - risk
     - The changed top was signed off in ``make signoff`` of a clean checkout, with the bench and ``--record`` (runs/release-1.2.rst).
   * - ER-09
     - The frozen table, the goals and the bound of 13 rerouted nets are right, and equal the ECO record and the sign-off's figure.
     - correct
     - none needed
   * - ER-10
     - ``ID`` is the same in 1.1 and 1.2, so software can tell the releases apart only by trying a narrow read.
     - remark
     - The chapter Interface says that a byte read of ``ID`` answers OKAY from release 1.2 and ERROR before.

Review of the power plan of release 1.3
---------------------------------------

The plan of release 1.3 was read once, independently of the work that wrote it: the subsection Clock-gate domains of the chapter Specification, with the rest of that chapter and the chapter Interface where a case needed them, and the RTL change before it was committed (commit ``915f89e``), that is ``rtl/lib/ebp_clock_gate.sv`` as used by the five wrappers in ``rtl/mem/``, ``ebp_slice_subspace.sv``, ``ebp_frontend.sv``, ``ebp_frontend_lookup.sv`` and ``ebp_frontend_table.sv``.
These were read against the unchanged RTL of the slice, the front-end and the top, the models in ``sim/macros/`` and ``sim/cells/``, ``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``, the constraints, and the kit's SS and FF Liberty views of the clock gates and the macros.
Other changes made at the same time (the end-flop choice in ``flow/scan_stitch.tcl``, the power goals in ``signoff/``, ``flow/power_report.tcl``) are not part of the plan and were not read.

No layout or sign-off job was run for this reading.
On the changed RTL the twelve bench runs passed in Verilator, with ``workload`` and ``order`` also from random and all-ones starts, and in the four-state simulator, and ``scripts/rtl_check.py`` gave 0 unknown control samples (``reset_x``) and 6 cycles (``latency``).
A slice bench written for the reading and not kept in the repository ran seven bags against a reference sum: dense repeats of a few codes, idle slots that hold their codes as the update merge does, a one-index bag and a bag of error returns only.
It monitored every bank's read clock, and ran on the changed slice and on two copies of ``ebp_slice_lane.sv`` gated as case PR-01 describes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - PR-01
     - Lanes. Neither the subsection nor the diff touches ``ebp_slice_lane.sv`` or ``ebp_slice_recon.sv``, and the lanes stay on ``core_clk``. At an edge with ``valid`` low the Booth digits are zero, so ``acc_carry`` is added into ``acc_high`` once and cleared, and at ``first`` it is dropped: the held carry is neither lost nor repeated. Gated on ``valid`` alone, the accumulator (D3) would load at the digits' edge (D2) with the previous bin's digits and a stale ``operand_count``, and close before the last bin: in a copy, the one-index bag was wrong in all four beats (144 of 224 words wrong). With the digits gated on ``valid`` and the accumulator on the delayed ``valid`` or ``first``, the held digits were added again at ``first``: the bag of error returns gave the previous bag's last products instead of four beats of zeros. No fault found in the plan.
     - none
     - None needed. A later lane gate must zero the digits, or mask the partial products, at every edge where the accumulator opens without a valid bin, and must open the accumulator at ``first``.
     - ``test=forward``, ``test=order``; the reading's slice bench
   * - PR-02
     - Bin banks at the swap. The read clock of ``u_bank0`` opens for ``upd_valid & ~upd_bank`` (E5 registers) for the update read at E6, and for ``bin_valid & ~drain_bank`` (D0) for the drain read at D1. ``drain_bank`` changes at the edge after ``start``, at the earliest the D1 edge of the old bag's last bin, because ``busy`` falls at the edge that registers that bin. The bank is therefore selected with the old bank, ``drain_read_bank`` takes the old bank at D1, and the new bag's first ``bin_valid`` comes three edges after the change (``search_load``, ``search_fill``, ``advance``). The first update read of bag N+2 comes at least ten edges after the last drain read of bag N in the same bank: the slice's ``bank_free``, the top's join (two registers), the front-end's ``free_pulse`` and ``go``, then E1 to E6. No fault found.
     - none
     - None needed.
     - ``test=order``, ``test=rate_1024``; the reading's slice bench
   * - PR-03
     - Forward and unselected reads. The merge holds ``upd_codes`` while it sends no update. After an update of code c in bank 0, the third idle slot with ``upd_bank`` 0 finds neither forward (``read_valid`` and ``sum_valid`` low) and c touched. It sets ``take_bank0_*`` for an edge at which bank 0 was not read, and ``operand`` takes the bank's last word, where release 1.2 gave X. ``sum_valid`` is low for that slot, so nothing is written or forwarded. ``drain_count`` is taken every cycle but reaches a product only with ``drain_valid``. The reading's bench saw 1,046 such slots, none with ``read_valid``, and no drained count from an unread bank. So no result uses such a word, but the plan's sentence that no logic reads one is wrong. The models' X branch is now reached only in reset and shift, so the four-state runs can no longer show such a read. The forward also means that no result depends on which of the now separate ``rclk`` and ``wclk`` gates of a bank comes first.
     - low
     - State that no write, forward or result uses a macro's output after an edge at which it was not selected. Add bench assertions: ``read_valid`` with a ``take_bank*``, and ``drain_valid``, each need a read of that bank at the last edge, and the lookup's and the return's ``stage_valid`` need their banks' enables.
     - the reading's slice bench; the proposed assertions in every bench run
   * - PR-04
     - Enable timing. The subsection says that each enable passes at most two gates. In the slice the read enable is ``(bin_valid & ~drain_bank) | (upd_valid & ~upd_bank)`` and the wrapper's OR with ``~srst_n``, three levels. Its sources are the input registers by the north-east pins and one ``drain_bank`` for all four subspaces, and the banks stand in the west columns. In the front-end the tag enable is ``accept & (row[1:0] == b)``, with ``accept = head_valid & go`` and ``row`` through the skid buffer's 4-to-1 and 2-to-1 selects, then the fill term, which needs ``~lookup_bank``, the OR with ``invalidating`` and the wrapper's OR. That is about eight levels from 23 register bits, to gates beside banks spread over 262 um. Each gate adds its delay before the macro's 25 fF clock pin (0.025 pF in the macros' Liberty). At SS, ``ICGx1`` drives that pin in 185 ps with a 357 ps rise, and ``ICGx4`` in 78 ps, against the tree's 70 ps limit at a sink. If the tree moves the gate that much earlier, the enable loses that time and must also meet the gate's setup of about 60 ps. If it does not, the macro launches that much later. That delay falls on the slice's worst path in the flat timing record (bank read to ``sum_value``; the slice has +43 ps at sign-off) and on the tag compare. Every macro input then needs as much more hold, and at the slice's bank pins hold buffers already broke routing at margins of 15 and 20 ps (``flow/ebp_slice/config.mk``). The plan names neither the gate's drive nor which path pays.
     - high
     - Before layout: choose a gate drive (or a buffer after the gate) for the macro pin, decide where the tree places the gates, and time the enables and the macro read paths in placed runs of both partitions. Where an earlier stage exists, register the enable beside its gate (the drain read from the search's ``advance``). Budget the update read from the input registers, and in the front-end spend the hit path's spare edge on a registered bank select or budget the path.
     - setup of every gate's ``ENA`` and of the macro read paths at SS, and hold at the macro pins at FF, in placed runs of the slice and the front-end
   * - PR-05
     - Scan. Each new gate takes ``SE`` from ``scan_en``, which is now passed into ``u_lookup`` and ``u_table``, and forces ``ENA`` in reset. In mode ``shift`` the constraints set ``scan_en`` to 1, so the macros are clocked in shift as in release 1.2. The gates drive macro clock pins only, so no flop changes clock, and ``clock_root`` in ``scan_stitch.tcl`` traces through ``ICG*`` to ``core_clk`` anyway. ``scan_swap.tcl`` swaps only ``DFFHQN``, so no scan flop is added or removed, and the four chains of each partition keep their count and length. No fault found.
     - none
     - None needed.
     - chain lengths in ``scan_chains.tsv`` and the scan shift check of the next layouts
   * - PR-06
     - Counters. ``sts_hits``, ``sts_misses`` and ``sts_bags`` are registers of ``ebp_frontend_control`` on ``core_clk`` with no gate. They count ``lookup_hit`` and ``lookup_miss`` (E2, qualified by ``stage_valid``, from a tag bank that ``lookup_bank`` clocked at E1) and ``upd_end``, and ``ebp_top_regs`` reads them on ``core_clk``. No fault found.
     - none
     - None needed.
     - ``test=workload`` (checks the counters)
   * - PR-07
     - Miss table. ``lookup_miss`` opens the write clock at the edge that writes ``entry``. The return's ``pin_valid`` opens the read clock at the edge that samples the entry of ``axi_rid``, and ``done_row``, ``done_weight`` and ``done_bag`` take the data at the next edge and are used only with ``done``. A read and a write of one entry cannot meet, because the read follows the read address, which follows the allocation. No fault found.
     - none
     - None needed.
     - ``test=pressure``, ``test=axi_error``
   * - PR-08
     - Codebook write, invalidation and fills. The codebook enable includes ``cbw_valid``, whose write is served only while the engine is stopped and idle, so it never meets a drain read. The tag enable includes ``invalidating`` in all four banks. A fill that meets a lookup on its bank is dropped from ``fill_bank``, so enable and write follow the lookup, as the chapter Interface gives. No fault found.
     - none
     - None needed.
     - ``test=registers``, ``test=core_reset``, ``test=order`` (4 of 4 fills met a lookup)
   * - PR-09
     - Reset in mid-traffic and a random start. A gate is forced open by its partition's registered reset (``srst_n`` in the slice, ``reset_n`` in the front-end), the signal that resets the registers, and the partitions leave reset at one edge. In reset every macro is clocked as in release 1.2. From a random start the gate latches and the macro outputs are unknown until the reset opens every gate, and no macro holds state that a reset must set. No fault found.
     - none
     - None needed.
     - ``test=core_reset``, ``test=reset_phase``, ``reset_x``, and the reading's runs from random and all-ones starts; the sign-off's gate-level check was not run
   * - PR-10
     - Text of the subsection. "Two further changes were weighed and not made" gives one. The insertion moved the sentence about the top's ``core_clk`` tree from the paragraph on clock gates to the end of the new subsection, where it reads as the second change. "The other bank is read only by the drain, about one cycle in six" overstates the share. A drain reads at most 256 bins of a subspace in each bag, and the bags of ``test=workload`` take 2,048 to 4,096 cycles, so the drained bank's read gate opens in at most 1/8 to 1/16 of them.
     - low
     - Move the clock tree sentence back and name the second change, or say "one further change". Derive each gate's share from the bag length in the power record.
     - reading of the chapter

The findings were then taken up as follows.
PR-10 and the wording of PR-03 and PR-04 are corrected in the subsection Clock-gate domains, which now names both changes weighed, states that a held word can reach the operand select but no write, forward or result, and gives the enables' real sources and depth.
PR-04 was judged on routed layouts of both partitions with the enables as planned (layout runs 53 and 54): the sign-off's slack check, which includes the clock-gating checks, passed at every corner with setup +30 ps and hold +11 ps in the slice, and +13 ps and +17 ps in the front-end, and the slew at the macro clock pins, which the clocks check does not judge, was measured by the layout tool at most 24.4 ps at TT, so no enable was registered.
The assertions proposed under PR-03 were not added, because the release 1.2 testbench is held unchanged in this release and a further bench of the top cannot reach inside the design, so PR-03 stays covered only by the reading's own bench, which is not kept.

Review of release 1.3
---------------------

Release 1.3 was read once, independently of the work that made it: the commits after ``2e51f64`` with their diffs, the chapter Specification (Clocking, Clock-gate domains and Power), the chapters Integration and Verification (Mutants), the section Review of the power plan of release 1.3 with its take-up, the run records Power of release 1.2 by group and unit, Power recovery of release 1.3 and the draft Release 1.3, ``signoff/pending``, the power goals, ``flow/scan_stitch.tcl``, ``flow/ebp_slice/config.mk``, ``tools/pnr.mk`` and ``scripts/power_breakdown.py``.
The layouts in the work tree (slice run 60, front-end run 58, top run 61), the partial sign-off runs ``p12_fe``, ``p12_slice``, ``p12_top``, ``r13a_fe``, ``r13a_slice``, ``r13b_fe``, ``r13d_slice`` and ``r13_top_partial``, and the flat trial ``build/flat/trial2`` were read.
For the reading, ``scripts/power_breakdown.py --before`` was run on the slice and front-end runs, with the breakdown's unit tests, and ``scripts/check_floorplan.py``, ``scripts/vt_share.py`` and ``scripts/spare_check.py`` on the final layouts.
Every scan chain and the ``SE`` and ``ENA`` cones of every clock gate were traced in the final netlists with the cells' Liberty functions, and the layout tool reported cell locations in the placement databases and the slew at every macro clock pin.
The sign-off run of the release from a clean checkout was still in progress, so none of its figures were read.
The own scan shift simulation, IR drop, DRC and LVS of the new layouts were neither run nor read.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - RR-01
     - Power at the top. The saving comes from the change. In the slice the macros' Liberty power falls from 57.7 to 23.2 mW and the rest moves by under 0.3 mW (``r13d_slice`` against ``p12_slice``), and in the front-end it falls from 30.4 to 8.1 mW (``r13a_fe`` against ``p12_fe``), as 2.87 mW a clock pin times the share of cycles each gate is shut gives. Four slices at 72.95 mW, the front-end at 56.80 mW and the top's own 3.80 mW give 352.4 mW, on the same basis as release 1.2's 513.4 mW (4 x 107.64 + 79.08 + 3.76). Only the partitions' pin loads are counted twice (2.5 fF at a slice's ``core_clk``, and the 5 fF output loads of their own runs), which is microwatts and the same as in release 1.2.
     - none
     - None needed.
     - the breakdown's checks, which agree with ``power_mw`` to 0.1% in every run read
   * - RR-02
     - Front-end goal. ``signoff/ebp_frontend.toml`` calls 71.2 mW 10% below release 1.2, but it is 9.96% below 79.08 mW. The top's goal holds either way (4 x 96.7 + 71.2 + 3.8 = 461.8 mW).
     - low
     - Set 71.1 mW, or call the figure the front-end's share without the 10%.
     - goals check of the sign-off
   * - RR-03
     - Workload codes. ``test=workload`` draws 16 codes a subspace (``set_codes_uniform(16)``), so each drain reads 16 bins of a subspace and a codebook's clock is open in 0.35% of the cycles (``addr_in[7:4]`` never toggles in the activity of ``r13d_slice``). Bags that touch up to 256 bins, as the subsection Clock-gate domains allows, would open the codebook and drained-bank gates in about 5% of the cycles and add about 1.2 mW a slice, 5 mW at the top. The goal still holds, but the power record gives 0.35% without its reason.
     - low
     - Say in the power record that the workload touches 16 codes a subspace, and estimate the drain side for full bags.
     - reasoning from the activity of ``r13d_slice``
   * - RR-04
     - Gates in reset and shift, and chain count. Each of the 32 slice and 10 front-end clock gates in the final netlists takes ``SE`` from ``scan_en`` through buffers alone, and its ``ENA`` is an OR whose cone holds the registered reset (``srst_n$_DFF_P_``, ``reset_n$_DFF_P_``). With that register in reset the cone gave 1 for all values of the other inputs in the slice and for 20,000 random draws of the front-end's 22. The floorplan check gives chains of 1,158 four times in the slice, 1,027, 1,028, 1,028 and 1,028 in the front-end, and 904, 904, 905 and 86 for the top's own chains, equal to ``scan_chains.tsv`` and to the chains of the release 1.2 power runs' netlists.
     - none
     - None needed.
     - the reading's trace and the floorplan check, with no own scan shift simulation of these layouts yet
   * - RR-05
     - Chain-end rule. Each chain keeps one end, never a first stage, and the end cell inverts exactly on odd chains (``INVx1`` on the front-end's chain 0 of 1,027, ``INVx2`` on the top's chain 22 of 905). The distance, however, is measured on the placement without ports, and the next global placement moves the cells. The slice's chain 3 ends on ``cbw_data_q[19]``, 23.5 um from ``scan_out[3]`` in ``3_1_place_gp_skip_io.odb`` and 84.5 um in ``3_place`` and the final layout, and its port buffer ``output441`` stands 58.3 um from the port. That wire gives the port's 435 ps clock-to-output, with a least transition of 78.7 ps in ``ebp_slice_slow.lib`` against 11.4 to 11.9 ps on the other chains, and 79 ps in ``output441`` on the flat worst path. The release record and the ``flat-margin`` row put the flop 23 um from its port and blame its functional load. The 15 um a load has no derivation in the record or the script.
     - medium
     - Choose or check the end on the final placement, for instance by a bound on each end's distance to its port in the floorplan check of ``3_place``, or keep the end flop and its port buffer beside the port. Correct the record and the pending row.
     - the floorplan check with that bound, and flat timing of the next slice layout
   * - RR-06
     - Flat margin. In ``build/flat/trial2`` (layout runs 58, 60 and 61) flat setup is +10.23 ps on ``scan_out[11]``, and the front-end's own worst path, ``u_lookup.stage_row[0]`` to ``u_lookup.result_address[34]``, is +10.42 ps (26.1 ps in the first trial, 71.0 ps in release 1.0). A stronger drive at the slice's chain end, the next step that the record names, can therefore gain 0.2 ps at most. Neither the record nor the pending row mentions the front-end path, and the +10.2 ps names no run although the record says its figures come from the clean run.
     - low
     - Name both paths and the trial in the record and the pending row, and trace the front-end's path before another layout.
     - flat timing of the clean run
   * - RR-07
     - Placement density. At 0.58 the detailed router of run 60 still left 36 violations on M4, 11 end-of-line spacing, 11 spacing, 11 shorts and 3 end-of-line keep-outs (``5_2_route.log``), at x = 50.78 and 63.16 um on the pins of the third and fourth SRAM columns, where run 59 left 34 at 0.60. The ECO stage cleared them by routing 10 nets again over repeated passes (``5_4_eco.log``). The records thus show no effect of the density on the fault, the commit says that the slice then routes with no violation, and the comment in ``flow/ebp_slice/config.mk`` gives a reason that the runs do not bear out. The two scripted repairs (247 and 188 violations) name no run.
     - medium
     - Return to 0.60, or keep 0.58 with a comment that the router leaves these faults and the ECO stage clears them. Find the cause at the pin columns, where the router warns of 828 vias standing out of their pins, and list the detailed router's count beside the final one for each layout run.
     - routing and ECO logs of the next slice layout
   * - RR-08
     - Macro clock slew. The power record and the take-up of PR-04 say that the clocks check passed the slew at every gated macro clock pin. Its slew item counts 0 of 4,712 pins in the slice and 0 of 4,155 in the front-end, which are exactly their scan flops, so the macro clock pins are not in it. The layout tool gives at most 24.4 ps at TT at the slice's macro clock pins (``r13d_slice`` parasitics) and 20.3 ps in the front-end with its own parasitics, within the 60 ps limit, so no pin fails.
     - low
     - Quote a slew report that lists the macro clock pins, in the power record and in the take-up.
     - the reading's slew report
   * - RR-09
     - ``scan_en`` paths in the layout. The power record puts the layout flow's misses from ``scan_en`` to the gates' test enables at up to 7 ps. On the front-end of run 58 they reach -19.0 ps (``u_table.u_table.u_read_gate.u_icg`` in ``routed_setup.rpt``), all five reported setup paths are of this kind, and the routed figures give -0.019 ns, so the layout's own figures no longer show its worst functional path. The top's constraints give ``scan_en`` and ``test_mode`` a multicycle of ten periods in merged-mode layout runs (``FLOW_MERGED_MODES``), and the partitions' constraints have no such exception.
     - low
     - Give the partitions' scan controls the same merged-mode exception with its reason, or record the miss of each run.
     - routed setup report of the next front-end layout
   * - RR-10
     - Runs named in the records. The release record says that the top was laid out on runs 53 and 54 as runs 55 to 57, while the layout run list has 55 and 56 as partitions with the first chain-end rule and 57 as the top on them. That rule (commit ``b5132f0``) came before the RTL change, and run 54's layout (``r13a_slice``) already ends chain 1 on ``u_result.g_entry[0].value[20]``, the flop that the first flat trial names, so what runs 55 and 56 changed is not stated. The top's own 3.8 mW in the power record names no run (``r13_top_partial``, the top of run 57), and the record cites this review by file name.
     - low
     - Name the run behind each figure and the partitions under each top, and cite the chapter Design review by title.
     - reading of the records
   * - RR-11
     - Stale figures. The floorplan table of the chapter Specification gives the slice 51.9% at the floorplan, and the floorplan check gives 51.7% on release 1.3. The table in the chapter Integration, Spare cells, gives the top 26 clusters and 260 gates, and ``scripts/spare_check.py`` finds 27 and 270 (2.50%) on the final layout of run 61.
     - low
     - Renew both from the clean run.
     - floorplan and spare checks of the clean run
   * - RR-12
     - Survivor 109. The project's rule asks for a better test of every survivor, and none was added. The reason given, that a further bench cannot reach inside the design, holds for the sign-off's bench only. The own checks do reach inside (``tests/latency/ebp_latency_tb.sv`` reads ``bank0_read`` of every subspace), and no port can tell the mutant apart.
     - low
     - Add an own check that counts each macro clock's pulses against its select, which fails on a gate left open, and state in the chapter Verification that the mutant changes no port.
     - the own check, once added
   * - RR-13
     - Other targets. No diff breaks a target that the partial runs and the reading's checks reach. SLVT is 4.2%, 5.7% and 4.0% of the final layouts' cells, spare reach 14.0, 16.2 and 21.1 um, channels 12.000 and 11.976 um, starting utilization 51.7% and 53.7%, latency 6 cycles, throughput 1.0000 in ``test=workload`` and ``test=rate_1024``, coverage 100% of lines and branches, and mutants 30 of 30 and 18 of 20. The slice signs off with +28.4 ps of setup and +9.6 ps of hold at FF (``r13d_slice``), and the flat trial gives +10.2 ps of setup and +5.2 ps of hold at FF. The rebuild rule of ``tools/pnr.mk`` hashes ``flow/scan_stitch.tcl`` and the slice's settings, so the release runs take up both changes.
     - none
     - None needed. The front-end of run 58 and the top of run 61 were timed by no sign-off run read here, and IR drop was not read.
     - the clean sign-off run

The findings were then taken up as follows.
RR-02, RR-03, RR-08, RR-09 (the record of the miss) and RR-10 are corrected in the power goal's comment and in the run records Power recovery of release 1.3 and Release 1.3.
RR-05 and RR-06 are written into the run record Release 1.3 and the pending row ``flat-margin``: the chain-end rule measures its distance before the final placement and places no chain start, and on the release layouts, laid out again after the slice's outline was fixed, the flat margin fell to +0.7 ps on a chain start, so it stays open.
RR-07 is answered in the slice's configuration and the release record, which now say that the router leaves the faults at the pin columns at either density and that the ECO stage cleared them at 0.58; the cause at those pins was not removed.
In release 1.4 the cause was found in vias on the M5 track inside the pin edge and removed, and the record Slice routing: SRAM pin access gives the detailed router's count beside the final one for each of its runs.
RR-11 is renewed from the sign-off run of the release.
RR-12 is answered by an own check that counts each macro clock's edges against its select (``clock_gates`` in the own RTL checks), which fails on a gate left open; the mutant stays a survivor of the sign-off's check, since no port can show it.
The partitions' scan controls were not given the top's merged-mode exception (RR-09), because that changes the layouts of both partitions.

Review of the scan timing change of release 1.3
-----------------------------------------------

Commit ``435dfe3`` was read once, independently of the work that made it, with its diff and the layouts that it made: slice run 68, front-end run 66 and top run 69 in the work build (the stitch's messages in ``3_1_place_gp_skip_io.log``, ``scan_chains.tsv``, ``6_final.v``, ``6_final.def`` and ``3_place.odb.def``).
The partial sign-off runs ``slice_slack`` (run 65), ``slice_slack3`` (run 68), ``fe_slack`` (run 66), ``top_slack`` (run 67) and ``top_slack2`` (run 69), the flat timing of runs 66, 68 and 69 in ``build/flat/run`` and the sign-off runs of runs 66 and 68 in ``build/signoff`` with their logs were read.
So were the chapters Specification (Clocking, Timing targets), Interface (scan ports), Port budgets and Port budget sheet, ``signoff/ebp_slice.toml``, ``signoff/pending``, the README, the flow's README (Scan chains) and the run record Release 1.3 (Layout runs, Flat timing, Targets), the last in its uncommitted form in the work tree.
For the reading every chain was traced in the three final netlists, from each ``SI`` back through buffers and inverters to the previous flop or port, from each clock pin to its clock port and from each ``scan_out`` to its end flop, with the inversions counted, and the top's pass-through of chains 0 to 19 was traced in the same way.
Places are Manhattan distances from cell origins to pin centres in the final DEFs.
The stitch's own ``first_stage`` was run with the layout tool on the top's ``3_1_place_gp_skip_io.odb``.
OpenROAD's timer, on one thread at FF in ``func``, timed the tops of runs 67 and 69 with their sign-off parasitics and the slice's run 68 fast view, and the slice of run 68 alone with the committed constraints and with a copy in which the ``scan_in`` minimum is 0.
No layout, sign-off, flat timing or scan shift simulation was run.
The flat timing of runs 65 to 67 (+20.7 ps) and the views of slice run 65 are no longer in the build and were not checked, so the run 67 arrivals below use the run 68 view.
While the reading went on, the work tree began to restore the minimum of 0 and to move the top's scan pins, and a new slice layout replaced run 68 in the build, so the slice figures come from reads made before that and from the copy of run 68 in ``slice_slack3``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - finding
     - severity
     - proposed change
     - evidence
   * - RS-01
     - Chain structure. ``scan_chains.tsv`` matches the final netlist of each level in membership, order and count. The slice has four chains of 1,158 flops (4,632 scan flops), the front-end 1,027, 1,028, 1,028 and 1,028 (4,111), and the top's own chains 904, 904, 905 and 86 (2,799). No flop is in two chains, and the scan flops outside every chain are exactly the spare flip-flops (80, 44 and 60), which the chapter Integration keeps off the chains. Every chain has one clock, ``core_clk`` in the partitions and in chains 20 to 22, ``ahb_hclk`` in chain 23. Every chain inverts an even number of times from ``scan_in`` to ``scan_out``, hold buffers and inverters included (the front-end's chain 0 of 1,027 ends in one inverting cell, the top's chain 22 of 905 in one inverter among its three port cells). Chains 0 to 19 reach the partitions' pins through 1 to 8 buffers and return through 1 to 10, none inverting. A start cannot also be an end, because ``take_nearest`` removes each flop it returns from the pool. A middle can only be empty on a level with fewer than three flops a chain, where the chain would be its start and end, and the stitch stops with an error when no eligible flop is left for a pick.
     - none
     - None needed.
     - the reading's trace of the three final netlists
   * - RS-02
     - Synchronizer first stages. The comment says that a first stage neither starts nor ends a chain, and the flow's README says that none ends one, but ``first_stage`` detects none of the four synchronizers in the chains. The name test ``*sync*stage\[0\]*`` matches ``stage[0]``, while the database names carry the escapes (``u_regs.u_request_sync.stage\[0\]$_DFF_P_``), so it never matches. The data test finds the driver of ``D``, which is the inverter that every ASAP7 flop needs to make ``Q`` from ``QN`` (``INVx1`` ``_11078_`` from ``u_ahb.request$_SDFF_PP0_`` on ``ahb_hclk``, and ``_11080_`` and ``_11082_`` for ``u_core_ready_sync`` and ``u_acknowledge_sync``), and that cell has no clock pin. ``u_reset.u_release_sync.stage[0]`` takes ``core_rst_n`` directly and relies on the name alone. Run on the top's ``3_1_place_gp_skip_io.odb``, ``first_stage`` returned 0 for all eight synchronizer flops and flagged none of the 2,799 scan flops. In run 69 chain 21 therefore starts on ``u_regs.u_request_sync.stage[0]$_DFF_P_``, whose ``QN`` now drives ``load_slew998`` (``BUFx4``) into a 404 um scan wire to ``u_gather.south_data[147]`` beside the second stage's inverter, where the other first stages drive the ``SI`` of the next flop in the serpentine. The statement of the release 1.3 reading that no chain ends on a first stage held only by chance.
     - medium
     - Compare the name with the escapes removed (``string map {\\ {}}``), and follow ``D`` back through buffers and inverters to a flop or a port before comparing clocks. Add a small case in which the stitch must refuse a first stage as a start or an end, and see it fail before the fix.
     - the stitch log of run 69, ``6_final.v`` and ``ebp_top.v`` of synthesis, and ``first_stage`` run on the top's stitch database
   * - RS-03
     - Starts and ends in the final layout. The distances are still measured on the first global placement, and the placement that follows moves the cells, as the release 1.3 reading found for the ends (RR-05). In the slice the stitch gives 1.7 to 3.4 um for the starts and 3.9 to 4.7 um for the ends, and the record quotes 1.7 to 4.7 um. In ``3_place`` and the final layout the starts stand 4.4, 3.7, 3.8 and 16.2 um from ``scan_in[0]`` to ``scan_in[3]``, and the ends ``cbw_data_q[9]``, ``cbw_data_q[8]``, ``cbw_data_q[48]`` and ``cbw_data_q[25]`` stand 36.7, 37.0, 16.5 and 58.7 um from ``scan_out[0]`` to ``scan_out[3]``. At the top, chain 20 ends on ``u_reset.port_open`` at (226.5, 184.1) um, 239.7 um from ``scan_out[20]`` (76.5 um at the stitch), and chain 22 starts 93.8 um from ``scan_in[22]`` (82.0 um). These ends now bind the top. The top's worst setup in ``top_slack2`` is ``u_slice_3/scan_out[0]`` to ``scan_out[16]`` at +44.85 ps, on chain 0, and in ``u_slice_3`` chain 2, whose end is 16.5 um from its port, has +101.4 ps against +44.9 to +60.7 ps on the other three. In ``u_slice_1`` chain 3 has +50.6 ps against +91.0 to +98.5 ps. The front-end keeps its starts 12.0 to 13.0 um and its ends 16.2 to 18.7 um from their ports.
     - medium
     - Choose the starts and ends on the final placement, or keep the chosen flops in place through the later global placement (fixed, or in a region by the scan pins), and bound each start's and end's distance to its port in a check of ``3_place``. Give the record's distances from the final layout.
     - the final DEFs and ``3_place.odb.def`` of runs 68 and 69, the stitch logs, and the output setup rows of ``top_slack2``
   * - RS-04
     - Long hops. The scan ports of a level stand together, and chain ``c`` takes the ``c``-th part of the serpentine wherever its start and end are, so each chain crosses the die twice. From the start to the next flop and from the last-but-one flop to the end, the front-end's chains run 242.8 and 156.2, 133.1 and 221.5, 224.6 and 234.1, and 237.0 and 92.7 um, the top's chains 21 and 22 run 404.4 and 289.2 um and 199.6 and 389.5 um, and the slice's chain 1 runs 142.5 um. No timing fails on them, and the least setup slack on these ``SI`` endpoints at the top is +298.8 ps at SS, but the wire, its buffers and the exposure of every such path come back on each layout.
     - low
     - Order each chain's part so that it begins by the chain's start and ends by its end, for instance by folding the serpentine into parts that each leave from and return to the port side, or say in the flow's README that each chain crosses the die twice.
     - the final DEFs and ``scan_chains.tsv`` of runs 66, 68 and 69, and the setup rows of ``top_slack2``
   * - RS-05
     - The minimum fails the slice's sign-off. ``signoff/ebp_slice.toml`` declares the port budgets that the sign-off's ``sdc`` check holds the constraints to, ``scan_*`` at 0 to 0.45 ns in ``func`` and every port at 0 to 2.5 ns in ``shift`` (round 1, and the 2.5 ns of the chapter Interface), and the commit left it unchanged. The sign-off of slice run 68 in ``build/signoff/ebp_slice`` failed ``sdc``, which passed 18 of its 20 items and failed ``input_delay/func`` on ``scan_in[0]`` to ``scan_in[3]`` at [0.04, 0.45] ns (min at most 0, max at least 0.45) and ``input_delay/shift`` at [0.04, 2.5] ns, and was stopped after 1,055 s. So the minimum does weaken a check that the sign-off makes. The chapter Port budgets still says in Round 1 that every partition input has a minimum of 0, so that the partition holds its own hold margin against a zero-delay outside path, and the chapter Specification (Timing targets) says that the budgets were revised once. The new Round 2 text and the SDC comment name only the top and flat timing as the checks.
     - high
     - Return the minimum to 0 (the change staged in the work tree does this) and look for the setup on the top's side of the path. A minimum other than 0 needs the sign-off's port budget, the Round 1 rule and the specification's sentence changed together, each with its reason.
     - the slice's sign-off log of run 68 (``sdc``, 18 of 20), ``signoff/ebp_slice.toml`` at ``435dfe3``
   * - RS-06
     - Hold at the slices' scan inputs in context. The top's own sign-off times hold at all sixteen ``u_slice_k/scan_in[i]`` pins through the slices' views, in ``func`` and ``shift``, with the same figures in both. The least is +48.8 ps at FF and +89.1 ps at SS, both on ``u_slice_2/scan_in[0]`` from ``scan_in[12]``, the shortest route (250.4 um). Flat timing gives +85.4, +115.6, +69.7 and +119.3 ps at FF and +156.5, +194.0, +119.4 and +197.8 ps at SS for ``u_slice_0`` to ``u_slice_3``, the same in ``shift``. The slice alone meets hold on its scan inputs by +25.6, +30.3, +30.1 and +33.5 ps at FF with the 40 ps minimum, and misses it by 14.4, 9.7, 9.9 and 6.5 ps with a minimum of 0, timed in ``func``, where ``slice_slack3`` gives ``shift`` the same figures as ``func``. At SS the sign-off's +26.8 ps on ``scan_in[0]`` becomes about -13.2 ps, by subtraction and not by a run. The minimum thus moves a miss of up to 14.4 ps out of the slice's own check, and the top and flat timing cover it in every context, with about 23 ps over the slice-alone check at ``u_slice_2/scan_in[0]`` in the top's terms (48.8 less 25.6) and 44 ps flat.
     - none
     - None needed for the timing. If a minimum other than 0 is kept, give the slice-alone miss at 0 and the top's slack at the pins in the chapter Port budgets.
     - ``top_slack2`` (sixteen hold rows), the sheet's scan rows and the flat ``.tsv`` files, and the reading's timing of the slice with both minima
   * - RS-07
     - The 75 ps figure. On the top of run 67 the sixteen inputs are reached 356.6 to 411.1 ps after the edge at FF (the record gives 350 to 411 ps), and the slices' clock pins at 132.8 to 133.1 ps early and 154.7 to 155.2 ps late. On run 69, which the change ships, they are reached 350.6 to 402.9 ps after the edge, with the pins at 136.0 to 136.5 ps early and 163.5 to 164.1 ps late. The slice's mean clock arrival at FF is 144.1 ps (run 65) and 143.4 ps (run 68). The 75 ps is the least arrival less the pins' early arrival less that mean. From the pin's midway arrival, as the slice takes its own mean, it is 68.8 ps on run 67 and 57.2 ps on run 69, and from the late arrival that the hold check captures with it is 57.9 and 43.5 ps. In the slice-alone check the 40 ps counts from the reference register's early arrival (131.4 ps, 12 ps before the mean). The top's own sign-off leaves about 23 ps over the budget on ``u_slice_2/scan_in[0]`` (RS-06), less than the 35 ps that "half of the top's least delay" implies, and the pin move now in the work tree shortens exactly that route.
     - low
     - If the minimum returns, derive it on the layout that ships, with the clock arrival that the hold check uses, name the least pin, and state the margin as the top's hold slack there.
     - the reading's timing of the tops of runs 67 and 69 and of slice run 68, and the sink arrivals of ``slice_slack`` and ``slice_slack3``
   * - RS-08
     - Runs behind the words. At the commit, each new layout had only the slack check of a partial sign-off run. ``top_slack`` (run 67) and ``top_slack2`` (run 69) each gave SIGNOFF FAIL, because nothing failed under the pending row of the top's setup, and no run has been made since the row left. The commit message and the record nevertheless say that the top passed setup at its own sign-off (run 67) and that setup at sign-off went to +44.9 ps. Since then the front-end's run 66 has passed a whole sign-off without the release bars (``build/signoff/ebp_frontend``, 28 passed), and the slice's failed (RS-05). No own check has been run on these layouts. ``build/checks/logs`` holds no scan shift, spare or SLVT layout log after the layouts changed, so the new chains have not been shifted in simulation. The record's Targets table still gives the top's setup as -7.4 ps and flat setup as +3.7 ps, its Release runs and the README still describe the layouts of ``36b7a92``, and the README lists the top's setup and the flat margin as open in ``signoff/pending``.
     - medium
     - Write "the slack check of a partial sign-off run" where that is what ran, and run the top's slack check again now that the row has left. Run ``make checks`` on the final layouts. Renew the Targets table, the Release runs and the README from the runs that make them, or say plainly that the new layouts are not signed off.
     - ``report.json`` of the five partial runs (33 checks not run each), ``build/signoff``, ``build/checks/logs``, the run record and the README
   * - RS-09
     - Budget sheet source. The regenerated chapter Port budget sheet says that the build holds the layouts of commit ``bff8a7e``, but they are runs 66, 68 and 69, made with the stitch and constraints of ``435dfe3``. The layouts' ``inputs.sha256`` lists ``flow/scan_stitch.tcl`` as ``2a6243c6...`` and ``constraints/ebp_slice.sdc`` as ``16f5cae0...``, which are the files of ``435dfe3``, while those of ``bff8a7e`` are ``03cf4e66...`` and ``7295eecb...``. The Makefile takes the sheet's source from ``git rev-parse --short HEAD`` even on a work tree with changes.
     - low
     - Name the layout runs in ``FLAT_RUN``, or refuse a work tree with changes, or mark the commit as modified.
     - ``doc/budget_sheet.rst`` at ``435dfe3``, the layouts' ``inputs.sha256``, the Makefile
   * - RS-10
     - The commit's own record. The commit message and the SDC comment cite layout runs 65 to 69, but ``runs/runs.csv`` at ``435dfe3`` ends at run 64. Its run record still says that run 64's setup miss is open in ``signoff/pending`` and that the flat margin is listed there (``flat-margin``), although the commit removes both rows. The README's Open section says the same. The flow's README (Scan chains) still says that a partition's chains are split by location into equal parts and that no chain ends on a first stage, with nothing on starts. The rows and paragraphs of runs 65 to 69 exist only uncommitted in the work tree.
     - low
     - Commit the run record, the rows and the READMEs with the change that they describe, and bring the flow's README up to the stitch as it stands.
     - ``git show 435dfe3`` of ``runs/runs.csv``, the run record, ``README.md`` and ``flow/README.rst``
   * - RS-11
     - Repair margin comment. ``flow/ebp_top/config.mk`` says that 30 ps made ``scan_in[17]`` read -7.4 ps against -3.0 ps with 20 ps because most of that path's delay lay in the slice's hold buffers. Runs 63 and 64 were both placed on slice run 62, where by the record the first flop of chain 1 was reached through one hold buffer and a ``BUFx2`` driving 14 fF (108 ps at SS), mostly wire to a distant flop. The three hold buffers of 120 ps came only with run 65. The comment's reason therefore does not fit the runs it cites, and the 4.4 ps that the larger margin lost is not explained anywhere.
     - low
     - Say that a larger margin cannot help because the slice view's arc is fixed, and that the change from -3.0 to -7.4 ps was not traced, or trace it.
     - the run record (Layout runs) and rows 63 and 64 of ``runs/runs.csv``

The findings were then taken up as follows.
RS-05 is taken up by its proposal: the slice's ``scan_in`` minimum went back to 0 (layout run 70), and the top's share of the path was shortened instead, with the top's scan ports moved to the north-west end of the west edge's control group (run 71, run record Release 1.3); RS-06 and RS-07 describe the minimum that was not kept and need nothing further.
RS-02 is fixed in the stitch: the name is compared without the database's escapes, and the data of ``D`` is followed back through buffers and inverters to a flop before the clocks are compared; the top's stitch of run 72 lists the four first stages (``u_acknowledge_sync``, ``u_core_ready_sync``, ``u_request_sync`` and ``u_release_sync``), where that of run 69 found none, and chain 21 starts on ``u_regs.cfg_error_clear``. No test of the stitch alone was added.
RS-03 and RS-04 stay open: the chosen flops still move in the later placement, and each chain crosses the die from its start to its part of the serpentine and back; the flow's README now says both.
RS-08 and RS-10 are taken up by committing the record, the rows and the READMEs with the layouts that they describe, and by renewing the Targets table, the release runs and the README from the release runs of the final layouts.
RS-09 is answered by committing the budget sheet that the clean build generates at its own commit.
RS-11 is taken up in the comment of the top's repair margin, which now says that the change from -3.0 to -7.4 ps was not traced.

Review of the 1.2 GHz grade
---------------------------

The plan of release 1.4 was read once, independently of the work that wrote it: the subsection The 1.2 GHz grade of the chapter Specification with the rest of that chapter, the chapters Interface, Integration, Port budgets and Port budget sheet, the constraints of the three levels, and the RTL change of commit ``d74a13a`` (``ebp_frontend_read.sv`` and ``ebp_frontend_lookup.sv``) against the unchanged RTL around it.
Release 1.3 at 0.833 ns was read from the sign-off runs of the clean build of release 1.3 at ``0990716``, in which every setup slack on ``core_clk`` and every bound of one core period falls by exactly 104 ps.
OpenROAD's timer, on one thread at SS, timed that build's front-end and slice with their sign-off parasitics and the committed constraints of release 1.4 to show the paths, and gave the same worst slacks (-76.9 and -54.0 ps).
For the reading the front-end and the slice were laid out from commit ``129d90d`` with the committed flow on two threads (``make route-ebp_frontend`` and ``make route-ebp_slice``), and the sign-off command ran its ``slack`` and ``clocks`` checks on each (``build/signoff/fe14_slack`` and ``build/signoff/slice14_slack``).
``clocks`` passed on both, and ``slack`` failed on the front-end (setup -41.3 ps, hold +8.5 ps) and passed on the slice (setup +39.6 ps, hold +9.6 ps).
Slacks of paths through the SRAM macros, R4-04 among them, are estimates, because the macros' timing views are typical only.
These two layouts are not entered in runs/runs.csv.
In the simulator at 0.833 ns the bench runs ``forward``, ``rate_1024`` and ``registers`` passed on the plan's RTL, and so did the own checks ``latency``, ``reset_x`` and ``clock_gates``.
A bench written for the reading and not kept in the repository ran the read port of ``d74a13a`` in lock-step with that of release 1.3 for 200,000 cycles from each of three seeds, with random misses within the slot credit, random ``axi_arready`` and core resets in mid-traffic, and checked the order and payload of every read, a payload held while ``axi_arvalid`` waits, ``axi_arvalid`` held until ``axi_arready`` and the credit count.
It failed, as it should, on two planted faults (pins loaded in every cycle, and a lap bit that never turns).
The top was not laid out, and no whole sign-off, flat timing, scan shift simulation, equivalence or gate-level run was made, so every top and flat figure below is release 1.3's less 104 ps, corrected where stated by the change of the partition's own slack in the reading's layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - proposed fix
     - shown by
   * - R4-01
     - ``axi_arready`` does not fit in 803 ps, however the budget is split. With the one-hot read pointer, the reading's front-end layout misses setup by 41.3 ps at SS on 53 endpoints, all reached from ``axi_arready`` (``u_read.axi_araddr[30]`` worst, then ``axi_arid``, ``read_lap``, ``read_select``, ``axi_arvalid`` and ``slot_freed``), so the commit's placed -40.9 ps was not recovered by the repair after the tree. The path is the port buffer (36.8 ps) and seven SLVT cells that carry ``pins_open`` and ``load`` to the 53 registers (156.8 ps), captured 40.7 ps before the mean clock arrival from which the budget counts, with 27.8 ps of setup. The front-end thus needs 264 ps where 803 less the 580 ps budget leaves 223 ps. The top took 569 ps of the same budget in release 1.3 (outside margin +10.8 ps), that is its 470 ps port delay, its port buffer and reset gate, and the clock offset of the chapter Port budgets, so the two sides together need about 833 ps. Release 1.3's flat slack on the port (+35.3 ps), less the 68.4 ps that the front-end alone has lost since, gives about -33 ps. Every cell after the port buffer is already SLVT, so the third fix of the plan (faster cells) cannot close it either.
     - high
     - Keep ``axi_arready`` off the 42 payload registers. Either drive ``axi_araddr`` and ``axi_arid`` from the waiting slots through the one-hot select, which holds still while a read waits, so that the ready reaches only the nine pointer registers, ``axi_arvalid`` and ``slot_freed``, and give those outputs a budget of their own; or place a register slice on the read address and read data channels beside the top's south-edge ports, which adds cycles to a miss only (the 64 miss table entries cover them) and none to the hit path. Then lay out the front-end at 0.833 ns and read the port in flat timing.
     - ``fe14_slack`` (setup/func/SS), the flow's ``routed_setup.rpt`` of the reading's front-end (-48.4 ps), the Port budget sheet row ``axi_arready``
   * - R4-02
     - The slice's scan ports no longer close at the top. Round 2 kept 450 ps on the slice's ``scan_in`` and ``scan_out`` because the slice alone covered the top's overrun of 163.9 and 144.1 ps (chapter Port budgets, Round 2). At 0.833 ns the slice alone keeps only 150.6 ps on ``scan_in[3]`` and 167.1 ps on ``scan_out[3]`` in the reading's layout. Release 1.3's flat slack of +82.7 ps (``scan_in[3]``, ``u_slice_3``) and +75.2 ps (``scan_out[3]``, ``u_slice_1``), less 104 ps and plus what the slice alone has gained over its release 1.3 figure less 104 ps (8.7 and 15.8 ps), gives about -13 ps on each. The top's own sign-off, which times these ports at the functional period in ``func``, goes from +77.7 ps to about -18 ps on ``scan_in[19]`` into ``u_slice_3``, and release 1.3 also gives -12.3 ps into ``u_slice_1``, -5.3 ps into ``u_slice_0`` and -3.4 ps from ``u_slice_1/scan_out``. The chapter says that every core port path of the top loses 104 ps, but lists no top path among the misses and gives these no fix.
     - medium
     - Shorten the top's scan route to the far slices (up to nine buffers and 255 ps from the port to the north-east copy's pins in the chapter Port budgets), or move the slice's scan budgets by the round 2 rule and judge the router at the bin banks' pins again. Accept the slice only after flat timing of all four contexts at 0.833 ns.
     - the top's sign-off of the clean build (setup/func/SS), the Port budget sheet rows ``scan_in[3:0]`` and ``scan_out[3:0]``, ``slice14_slack``
   * - R4-03
     - The record and the list of misses. The chapter cites a run record Timing of release 1.3 at 0.833 ns, which runs/ does not hold, and says that release 1.3 misses in four places. Its sign-off runs at 0.833 ns give 203 front-end, 268 slice and 42 top endpoints below zero. Besides the four named, the front-end misses on the read data, response and id inputs (-55.3, -50.0 and -49.9 ps, each register at its pin, behind the port buffer and hold buffers, 114 ps of them on ``axi_rdata[90]``), ``axi_araddr`` and ``axi_arid`` out (-37.9 and -19.4 ps), ``u_bags.outstanding`` (-31.9 ps), ``u_table.entry`` (-14.7 ps), the hit counter (-12.2 ps, a ripple carry of 22 levels), ``idx_data`` (-6.6 ps), ``u_admit.go`` (-3.9 ps) and a tag bank gate's enable (-1.6 ps). The slice misses on the lanes into the result buffer (-29.9 ps), ``u_drain.slot_group`` into the lanes (-25.3 ps), ``drain_bank`` into the searches (-20.6 ps), the ``take_bank`` registers (-2.1 ps) and a touched map gate's enable (-0.3 ps), and the top on its AXI4 and scan ports (R4-01, R4-02). In the reading's layouts every group of both partitions but ``axi_arready`` closes (``pin_data`` +6.5 ps, ``result_address`` +75.2 ps, the hit counter +132.6 ps, the gate enables +128.8 and +97.9 ps, ``drain_bank`` into the searches +91.3 ps), so the repair after the tree closes most of the change, which the plan does not say.
     - low
     - Commit the record with the groups that miss and their slacks, and state which of them the repair is relied on to close.
     - the sign-off runs of the clean build (setup/func/SS), the reading's timer runs, ``fe14_slack``, ``slice14_slack``
   * - R4-04
     - The count pipeline's budget. The subsection Count pipeline gives the limiting path as about 240 ps of SRAM read, 100 ps of select and 250 ps of adder, and the 1.2 GHz grade relies on it. On release 1.3 at 0.833 ns the path from ``u_bank1`` of subspace 1 to ``sum_value[29]`` takes 239.8, 100.8 and 461.8 ps (802.4 ps) and misses by 54.0 ps. In the reading's slice the flow's report of the path from ``u_bank1`` gives 239.8, 62.2 and 391.0 ps, with 9 of its 15 cells SLVT, and +37.5 ps, and the sum registers meet at sign-off with +43.1 ps, so the path is credible, but not by the stated figures. The plan also leaves out what the macro clock gate costs. The bank's read clock reaches ``rclk`` 52 ps after the sum register's clock in both layouts (290.1 against 238.2 ps, and 282.7 against 230.7 ps), because the gate (``ICGx1``, 41.9 ps) and the ``BUFx16f`` after it (46.2 ps) stand below a leaf buffer. The forward itself (``sum_value`` back to ``sum_value``) has +57.6 ps on release 1.3 at 0.833 ns, so the limit is the bank read and not the one-cycle loop.
     - low
     - Give the path as bank read, select and add with the measured figures and the gate's 52 ps, and name the bank read as the limit.
     - the reading's timer run on the clean build's slice, ``slice14_slack`` (setup/func/SS)
   * - R4-05
     - Text. The read pointer adds 5 registers, not 4: the 8 of ``read_select`` and ``read_lap`` replace the 4 of ``read_pointer``, and the front-end's synthesized registers go from 4,111 to 4,118 with the 2 of ``stage_select`` (chains of 1,029 and 1,030 flops against 1,027 and 1,028). The chapter Interface still gives ``core_clk`` as 0.937 ns (1.067 GHz) under Clocks and "about 12.2 ns at the specified periods" under Core reset, which is 11.7 ns at 0.833 ns (five core and three AHB cycles), and the chapter Integration gives 0.937 ns. The partitions' constraints still explain every budget as a share of 907 ps, with margins such as 280 and 267 ps.
     - low
     - Correct the count and the two chapters, and derive the comments at 803 ps, or point them to a renewed chapter Port budgets.
     - synthesis of ``0990716`` (clean build) and of ``129d90d``, the chapters Interface and Integration, ``constraints/ebp_frontend.sdc`` and ``constraints/ebp_slice.sdc``

Recomputed at 803 ps, round 1 still fits on its own estimates, with each outside margin as before and each inside margin 104 ps smaller (the least are 158 ps on the front-end's AXI4 inputs and 163 ps on its outputs, ``upd_*`` and ``sts_*`` and on the slice's results).
The groups that fail, R4-01 and R4-02, fail on what round 1 left out and round 2 measured: the clock offset of about 78 ps at the top's ports and the top's scan route.
Counted in the same way as in R4-01, the other AXI4 and index ports come out at about +36 ps (``axi_rdata``), +32 ps (``axi_rvalid``), +50 ps (``axi_araddr``) and +91 ps (``idx_valid``) in flat timing, so the read data and the handshakes need no further register, and ``axi_rvalid``, ``idx_valid``, ``idx_ready`` and ``axi_rready`` are already registered at their pins.

These cases held.
A hit still reaches every slice's count read in 6 cycles (own check ``latency`` on the plan's RTL), because ``stage_select`` is loaded at E1 beside ``stage_row`` and no stage is added.
The forward is unchanged: a repeat at a gap of 0 takes the sum register, at 1 the written register, at 2 the bank word read after its write at E8 and at 3 the bank, every compare includes the bank, and ``test=forward`` passes.
The first drain after a bank swap reads the old bank at D1 as in PR-02, and back-to-back 1,024-index bags run at 1.0000 index a clock (``test=rate_1024``).
The read port of ``d74a13a`` equals that of release 1.3 in every cycle of the reading's bench, so no read is lost or repeated, the payload is held while a read waits, ``axi_arvalid`` waits for ``axi_arready``, reset empties the slots and sets the pointer to slot 0, ``slot_freed`` pulses once per read, and returns are still matched by ``rid`` in any order.
``stage_select`` is written in the same block as ``stage_row`` with neither reset nor enable, so the two are equal after every edge outside shift, from the first edge after reset on. In shift they are separate chain cells, they agree again from the first capture edge, and the reset ``stage_valid`` qualifies every use.
Hold at FF is +8.5 ps in the front-end and +9.6 ps in the slice, with SLVT at 4.4% and 4.3% of cells. Each partition keeps its four chains (the front-end's now of 1,029 and 1,030 flops, the slice's of 1,158), and the shift at 10 ns was not simulated.
The register crossing and the reset keep their bounds of 833 ps with +166 ps (AHB to core), +394 ps (core to AHB) and +756 ps (reset), and one core period stays safe, because the payload is taken at least two core edges after the request reaches the first stage, and the response a core edge and two AHB edges after it is loaded.
The hit, miss and bag counters are ungated registers read through that crossing (``test=registers``).

The findings were then taken up as follows.
R4-01 is taken up by the second of its proposals for the read address channel: the top holds it in a two-entry register slice beside the AXI4 pins (``u_read_slice``), so that ``axi_arready`` reaches only the top's own registers there and the front-end's ready is a register of the top with the 500 ps budget of a crossing. It adds one edge from a miss to its read on the port and none to the hit path, and it is an architecture change with a reading of its own (Review of the read address register slice). The read data channel keeps its registers at the front-end's pins.
R4-02 is taken up in the functional mode's constraints of the top: with ``scan_en`` held low every scan flop takes its functional input and ``scan_out`` is not read, so the setup of scan data is cut in ``func`` (the bench asserts ``scan_en`` low at every edge of a functional run), the mode ``shift`` times these paths at 10 ns, and their hold stays checked. The chains' ends were also ordered again on the final placement (run record Scan order on the final placement).
R4-03 is taken up by the run record Release 1.3 at 0.833 ns and by the plan's table, which now lists every class of that record with its fix, among them the repair's cell choice for the classes that close by it.
R4-04 and R4-05 are corrected in the subsection Count pipeline, the plan's table, the chapters Interface and Integration and the partitions' constraints.

Review of the read address register slice
-----------------------------------------

Commits ``af8b300``, ``da870bf``, ``ec68bed`` and ``e051dda`` were read once, independently of the work that made them, together with the front-end's read port as ``d74a13a`` left it, ``ebp_top.sv``, ``ebp_top_reset.sv``, the front-end's admission and input buffer, the top's floorplan, spare and clock tree scripts, both partitions' constraints and sign-off settings, and the chapters Specification (The 1.2 GHz grade, Floorplan), Interface (Resets, AXI4 read master, Latency, Front-end ports), Port budgets and Verification.
The testbench's thirteen runs were made in the simulator at 0.833 ns with seeds 1, 2 and 3, with a checker of the reading's own bound into ``ebp_top``.
The checker holds the reads in order from the front-end's handshake to the port's, allows at most two in the slice, requires ``axi_arvalid`` with its address and ID held until ``axi_arready`` outside a core reset, refuses a read on the port that the front-end has not handed over since the slice's reset, and requires one ``slot_freed`` for each load of the front-end's pins.
It also counts the edges from an index's acceptance to the edge that raises its read, at the front-end's pins and at the port, and was run once more on the RTL of the clean build of release 1.3 at ``0990716``.
A directed bench of the reading's own connects ``ebp_top_reset``, the front-end's read port and the slice as ``ebp_top`` does.
It gives misses in every cycle under eleven patterns of ``axi_arready`` (always high, one high cycle in 2, 3, 12 and 60, two in 4, three in 6, random at 50% and 15%, an irregular pattern, and high only while ``axi_arvalid`` is high), and a core reset of 16 cycles at each of 24 offsets in a transfer, with the slice holding one or two reads and ``axi_arready`` low or still high during the reset.
It passed with seeds 1 to 3, and it failed on two altered slices, one that ignores the spare register and one that keeps its ready high when the spare fills.
Neither bench is committed.
The sign-off command ran ``lock``, ``design``, ``bench`` and ``mutants`` at the top (``build/signoff/review-top``), where ``lock`` was not applicable in the reading's work tree.
The top and the front-end were synthesized, the top's synthesized netlist was checked for equivalence, and OpenSTA timed that netlist at SS with ideal clocks, no wires and release 1.3's partition views, where ``axi_arready`` reached the slice's registers with +7.0 ps.
Both partitions were then laid out to GDS with the layout tool on two threads, and the top was placed with their final views and taken through its clock tree stage.
The top's routing, flat timing, the sign-off's timing, clock and electrical checks, gate-level simulation and the scan shift and four-state reset simulations were not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - proposed fix
     - shown by
   * - R5-01
     - A ready that waits for ``axi_arvalid``. The bench's AXI4 memory draws ``axi_arready`` in every cycle without looking at ``axi_arvalid``, and holds it low through a core reset. A slice that loads its empty output register only on ``axi_arready`` (``out_free = out_ready``, the term ``~out_valid`` dropped) passes all thirteen bench runs at 0.833 ns. Against a memory that raises ``axi_arready`` only while ``axi_arvalid`` is high, which AXI4 allows, that slice presents no read at all (0 reads in 400 cycles, against 368 for the committed slice). The committed slice is correct, so the gap is in the test, and no bench would catch a regression of this kind.
     - low
     - Add an extra bench (``[[extra_bench]]``, since the testbench is locked) with an AXI4 memory whose ``axi_arready`` waits for ``axi_arvalid``, and another that keeps ``axi_arready`` high through a core reset, and see the first fail on the altered slice.
     - the reading's directed bench (the last ready pattern) and the thirteen bench runs on the altered slice
   * - R5-02
     - Register count. The chapter Specification (The 1.2 GHz grade) gives the cost as 4 registers in the front-end. The one-hot pointer has ``read_select`` (8 bits) and ``read_lap`` where release 1.3 had ``read_pointer`` (4 bits), so the front-end gains 5. The synthesized front-end has 57 registers in ``u_read`` against 52 in the clean build of release 1.3 at ``0990716``. The 87 registers at the top are right.
     - low
     - Give 5 registers in the front-end.
     - the register names of both synthesized front-end netlists
   * - R5-03
     - The front-end's AXI4 ports. The chapter Interface (Front-end ports) gives the front-end's ``axi_*`` ports as at the top, but at the front-end's pins a miss's read is now raised at the fourth edge after its index is accepted, one edge before the top's port. In ``test=workload`` 1,554 of the 1,735 reads are raised at the fourth edge at the front-end's pins and 1,554 at the fifth at the port, and none earlier. The front-end's ``axi_arready`` is also no longer the port's ready but the slice's ``in_ready`` register, closed by ``axi_open``, so it can be low while the port's ready is high.
     - low
     - Say in Front-end ports that the front-end raises a miss's read at the fourth edge and that its ``axi_arready`` comes from the top's register slice.
     - the reading's latency count at the front-end's pins and at the port in ``test=workload``
   * - R5-04
     - Floorplan documents. The slice's region is new in the south margin, from the core's edge to the front-end's east edge and up to the front-end's halo. The placement log gives 269 cells kept in (1.08 1.08 77.14 6.06), which overlaps the reset synchronizers' region (1.08 1.08 6.02 10.75) in the south-west corner. The chapter Specification (Floorplan) still gives the margins as holding only port buffers, and the flow's README lists the top's placement regions without this one. The placement with both regions passed its own check and the floorplan check.
     - low
     - Name the read address register slice among the contents of the south margin and among the top's placement regions, and say that its region shares the corner with the reset synchronizers' region.
     - the top's placement log, the chapter Specification (Floorplan) and the flow's README
   * - R5-05
     - The ready's figure in the constraints. ``constraints/ebp_frontend.sdc`` says that the front-end's ``axi_arready`` is the slice's register and about 20 um of wire (130 ps). The register ``in_ready`` also enables the 42 spare registers, so in the synthesized netlist its output drives 39 loads and its inverse 78. After the top's clock tree stage the ready reaches ``u_frontend/axi_arready`` 311.2 ps after the register's clock (111.1 ps to ``QN``, then an inverter, a buffer of fanout 58 and the AND with ``axi_open``). The crossing still meets its budget, with +210.8 ps.
     - low
     - Give the figure that the layout gives, or drive the front-end's ready from a copy of ``in_ready`` that has no other load.
     - the top's timing after its clock tree stage, placement parasitics at SS

The following cases held.
No read was lost, repeated or reordered in the 39 bench runs or the directed bench, and every front-end handshake reached the port or was cleared by a core reset (1,124 handed over, 1,120 taken and 4 cleared in ``test=core_reset`` with seed 1).
The spare register held a read for 327 to 404 cycles in ``test=pressure`` with seeds 1 to 3, where ``axi_arready`` stayed low for up to 68 cycles, and in the directed bench the slice passed one read a clock with ``axi_arready`` always high and one every other clock with it toggling.
The one-hot pointer wrapped through all eight slots, ``slot_freed`` followed every load by one edge, and 64 reads were outstanding in ``test=pressure`` and ``test=core_reset``.
Returns came back out of order in ``test=order`` and errors in ``test=axi_error``.
At the fall of ``core_rst_n`` the slice held one read 24 times and two reads 264 times, and the front-end kept running until its own reset. The gate closed the port at once, and the slice is reset one edge before the front-end.
On the rise, ``axi_open`` reopens two edges before the slice's reset is released, no read reached the port while the slice or the front-end was in reset, and no stale read followed a reset.
The throughput was 1.0000, 1.0000 and 0.9999 index a clock in ``test=workload`` with seeds 1 to 3 (89.51% hits, 72.0 to 72.3 cycles of mean memory latency) and 1.0000 in ``test=rate_1024``, whose indices all hit.
With no earlier read waiting, a miss's read is raised at the fifth edge after its index is accepted (all 1,735 reads in ``test=workload`` with seed 1), where the RTL of release 1.3 raises it at the fourth (919 of 1,735 reads, none earlier).
The sign-off's bench passed 16 of 16 items and its mutants 30 of 30 and 18 of 20, with survivors 107 and 109 as before. The one mutant drawn in the slice (4, an ``out_id`` bit) was caught by ``test=axi_error``.
Synthesis keeps all 87 registers of the slice, and the top's synthesized netlist is equivalent to its RTL.
The layout tool placed the slice's 87 flops between x = 2.4 and 30.4 um and y = 1.35 and 5.67 um, beside the read address pins, swapped them to scan flops and stitched them all into chain 22, which with chains 20 and 21 now holds 934, 933 and 933 flops. A spare cluster stands at ``u_read_slice.in_ready``.
In the front-end, ``axi_arready`` at its 500 ps budget reads -27.5 ps on ``u_read.axi_arvalid`` at placement, before timing repair, +34.1 ps after the clock tree stage and +37.2 ps routed, on the flow's own parasitics.
At the top, on placement parasitics after the tree stage, ``axi_arready`` meets the slice's registers with +10.3 ps (``out_address[25]``), the slice's outputs meet the port budget with +31.5 ps, the front-end's outputs reach the slice with +413.5 ps of setup and +64.1 ps of hold, and hold into the slice's registers is +10.2 ps.
At placement, before timing repair, the path from ``axi_arready`` missed on 35 of its 45 endpoints by up to 51.5 ps, behind an ``OR2x6`` that drives 83 loads, and the repair after the tree closed it.
None of these timing figures comes from routed parasitics at the top or from a sign-off run.

The findings were then taken up as follows.
R5-01 is answered by an extra bench of the top, ``tests/read_ready``, whose memory raises ``axi_arready`` only while ``axi_arvalid`` is high, at once, a cycle later or after 0 to 6 cycles (chapter Verification). It passes on the release RTL and fails on a patch that drops the empty register's load (``tests/cases/read_slice_ready_only.patch``). The sign-off runs it only inside the top's mutant check, and a release does not count it, so at a release the locked testbench's weakness stays.
R5-02 is corrected in the plan's table (5 registers in the front-end).
R5-03 is corrected in the chapter Interface, Front-end ports.
R5-04 is corrected in the chapter Specification (Floorplan) and the flow's README. The overlap with the reset synchronizers' region is left as it stands, since placement and the floorplan check pass with it.
R5-05 is corrected in the chapter Port budgets and in the comment of the front-end's constraints.


Review of release 1.4
---------------------

The finished release was read once, by a reader who did not make it: the README, the run records Release 1.4, Power of release 1.4 by group and unit, Own checks, Scan order on the final placement and Slice routing: SRAM pin access (Release 1.4), the sign-off excerpts of the three levels, rows 74 to 91 of runs/runs.csv, the chapters Port budgets, Specification (The 1.2 GHz grade) and Interface (AXI4 read master, Latency), the top's sign-off configuration, signoff/pending and the top's functional constraints, with the run record Release 1.3 at 0.833 ns skimmed.
The figures were compared with the release build of ``0a3e8fa`` (the top's sign-off at ``b3562a4``): every figure and check status of the three excerpts against the sign-off's ``report.json`` of each level, and about 60 figures of the documents against those reports, the own checks' logs, the flat timing's log, the floorplan logs and the reports of the clean build of release 1.3 at ``0990716``.
Slacks, hold, power, IR drop, die areas, cell counts, SLVT shares, mutants, spare cells, scan order, latency, reset, clock gates, utilization and the flat figures all agree with their reports to the stated precision.
Nothing was run beyond reading and small searches.
No log of the views check (30 items) or of the floorplan check's channel widths was found in the release build, so those two results were not compared, and round 2 of the port budgets (runs 86, 87 and 89) was not read against its own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - proposed fix
     - shown by
   * - R6-01
     - The own DRC check of undrawn windows on the release 1.4 layouts. The run record Release 1.4 (Not checked) says that it ran on the slice and the front-end, with an unfilled placeholder ``@@DRCUNDRAWN@@`` where its result should be. The README (Open) says that it ran on the front-end (151 windows) and on the slice, and cites runs/drc-undrawn-1.4, which the repository does not hold. The run record Own checks says that it was not run on the release 1.4 layouts. In the release build the front-end's run ended with exit status 0 (151 windows, no marker of a judged rule), but the slice's output holds only its header, with no result and no exit status, because the run had not finished when this reading was made. The slice's check is thus described as run when it has no result.
     - medium
     - Commit the front-end's result as a generated record with its generator, and list the slice's check as not finished until it ends and its result is committed. Then make the three documents say the same thing, and remove the placeholder.
     - the build's ``drc-undrawn`` folder (front-end exit status and summary, the slice's result file), runs/ of this branch
   * - R6-02
     - The plan's fix for the scan ports. The chapter Specification (The 1.2 GHz grade) gives the fix for the top's scan ports in ``func`` (-55.4 ps) as the scan order on the final placement alone, at no cost, and does not mention the setup cut of scan data in ``func``. The release closes these ports by that cut, which came in run 89 together with the register slice's region, and the chapter Port budgets cites this section for the cut. The cut's reason and the bench's assertion are given only in the top's functional constraints, the chapter Integration and the findings of Review of the 1.2 GHz grade.
     - low
     - Add the cut to the plan's table as the fix of this class, with its reason (``scan_en`` held low, so no scan data reaches a register and ``scan_out`` is not read), the bench's assertion, the crossing entry of scheme ``other`` that it needs and the shift mode's 10 ns timing.
     - the chapter Specification (The 1.2 GHz grade), the chapter Port budgets (round 2, scan groups), ``constraints/ebp_top.func.sdc``
   * - R6-03
     - The release layouts in the run record. Runs 90 (slice, the pin access hook on the scan-ordered slice) and 91 (top on runs 87 and 90) are the layouts of the release, and runs/runs.csv points both to the run record Release 1.4. Its table of layout runs stops at run 89, and no record states what run 90 changed or its count of detailed router violations. The Targets row for the slice's detailed route cites "layout runs 80 to 82 and 90" for 0 violations before the ECO stage.
     - low
     - Add runs 90 and 91 to the table with their change and flow figures (+29.6 and +10.1 ps, +19.9 and +12.8 ps in runs/runs.csv), and give run 90's count of violations from its detailed route log.
     - runs/runs.csv rows 90 and 91, the run records Release 1.4 and Slice routing: SRAM pin access
   * - R6-04
     - The CI claim. The README says that CI of a fresh clone with an empty HOME passed its 12 steps in 686 s at ``0a3e8fa``, but no run record holds that run, as the run record Release 1.3 did for its own CI runs. The CI log kept beside the release build ends with 12 passed and 685.8 s, but it does not name its commit, and it also holds an earlier attempt in which 11 of 12 steps failed because their log files were missing. That attempt is not reported.
     - low
     - Record the CI run in the run record Release 1.4 with its commit and command, and report the failed first attempt with its cause.
     - the README (Closed), the CI log of that run

Every other figure that was compared held, and every "passed" in the documents that was compared names the release runs at ``0a3e8fa`` or ``b3562a4``. Both new timing exceptions have a written reason and rest on the testbench's assertion that ``scan_en`` and ``test_mode`` are low at every edge of a functional run, which the chapter Verification shows failing when ``scan_en`` is driven high.
The crossing entry of scheme ``other`` is accepted by the sign-off with a reason but is not verified by it, as the top's excerpt notes. The front-end's +8.6 ps of sign-off setup, the extra benches left out at a release, and the top not covered by the own DRC check are each listed as open.

The findings were then taken up as follows.
R6-01 is taken up once the slice's run had ended: the records give one result in every place, the front-end's 151 windows passing and the slice's 156 failing on one marker of GATE.ACTIVE.S.4 inside the kit's AO211x2 cell (run record Slice DRC: the GATE.ACTIVE.S.4 marker in window 10,3), listed in signoff/pending (``drc-undrawn-slice``) and kept out of synthesis and layout from release 1.5, with the window records and results committed under runs/.
R6-02 is corrected in the plan's table, which now names the setup cut of scan data in ``func`` and its assertion.
R6-03 is corrected in the release record's table of layout runs (runs 90 and 91).
R6-04 is taken up in the release record's section CI, which gives both runs and the stopped attempt.

