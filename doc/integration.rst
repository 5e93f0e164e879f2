Integration
===========

The engine is delivered as the top level ``ebp_top`` with its two partitions hardened inside it.
A chip that carries two engines places two copies of the top's layout.
This chapter gives what an integrator needs of the delivered views, and where they come from.

Views
-----

``make views`` copies every level's views into ``build/views/LEVEL/`` from the routed layouts as they stand, and then runs the view check.
It runs no layout step, because the top was built and signed off on the partitions' views as they are.
The abstract, timing and parasitic views of a level are written again only where one of them is missing or older than the level's routed database (``6_final.odb``).
Every view of a level comes from the level's last layout run in ``build/LEVEL/flow``, and the view check below confirms that a partition's views are those that the top was placed on.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file
     - written by
     - run
   * - ``ebp_slice``, ``ebp_frontend``
     - layout
     - ``LEVEL.gds``
     - the flow's GDS merge in ``make route-LEVEL``
     - the level's layout run (``6_final.gds``)
   * - ``ebp_top``
     - layout, partitions merged
     - ``ebp_top.gds``
     - the flow's GDS merge in ``make route-ebp_top``, which reads each partition's ``6_final.gds``
     - the top's layout run (``6_final.gds``)
   * - every level
     - abstract
     - ``LEVEL.lef``
     - ``flow/abstract.tcl`` in its slow session, ``make pnr-LEVEL-abstract ABSTRACT_STAGE=final``
     - the level's layout run (``6_final.odb``)
   * - every level
     - timing, setup
     - ``LEVEL_slow.lib``
     - ``flow/abstract.tcl``, slow session, same command
     - the level's layout run (``6_final.odb``, ``6_final.spef``)
   * - every level
     - timing, typical
     - ``LEVEL_typical.lib``
     - ``flow/abstract.tcl``, typical session, same command
     - the level's layout run (``6_final.odb``, ``6_final.spef``)
   * - every level
     - timing, hold
     - ``LEVEL_fast.lib``
     - ``flow/abstract.tcl``, fast session, same command
     - the level's layout run (``6_final.odb``, ``6_final.spef``)
   * - every level
     - netlist with scan
     - ``LEVEL.v``
     - the flow's final step in ``make route-LEVEL``
     - the level's layout run (``6_final.v``)
   * - every level
     - parasitics by corner
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - ``flow/spef.tcl``, one session a corner, in ``make views-LEVEL``
     - the level's layout run (``6_final.odb``)
   * - every level
     - constraints of the layout flow
     - ``LEVEL.sdc``
     - committed, copied by ``make views-LEVEL``
     - ``constraints/LEVEL.sdc``
   * - every level
     - constraints of the modes ``func`` and ``shift``
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - committed, copied by ``make views-LEVEL``
     - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``

The GDS refers to the SRAM macros by name and holds no structure for them, so the chip's own merge must supply their layouts.
In the top's GDS each library cell holds the shapes of every copy that the merge read (the kit's and each partition's), so identical shapes can stand up to three times.
The netlist leaves out fill, tap and decap cells, and at the top it instantiates the partitions as blocks.

Timing views
~~~~~~~~~~~~

Each Liberty file is written in a session of its own with only its corner's libraries loaded, because with several corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top.
The constraints are read with ``::no_port_drivers`` set, so the port drivers of ``LEVEL.sdc`` are left out of every arc.
In the views of the clean ``make signoff`` at commit ``b485ec2``, the largest clock-to-output delay of the edge-triggered arcs is 828, 557 and 416 ps (slow, typical, fast) in the slice's views, 841, 579 and 436 ps in the front-end's, and 1,187, 906 and 746 ps in the top's.
A trial on the slice and front-end layouts of commit ``67e40b8`` and the top's layout run 37 read the flow SDC of each level with no ``set_driving_cell`` left, against 135, 257 and 314 of them without the setting.
With the drivers, 1,124 of the 3,994 tables of the top's slow view changed, and the mean of a table moved by up to 70 ps, while the slice's fast view did not change at all.

The top's timing views include the partitions' own views of the same corner.
Path exceptions written with ``-to`` (the bounds between ``core_clk`` and ``ahb_hclk``, and from the scan controls into ``ahb_hclk``) are left out of the top's model, so arcs that they cover can be tighter there than in the top's own timing.
Timing figures of paths through the SRAM macros rest on their typical-only views with a 10% derate, and are estimates.

Parasitics by corner
~~~~~~~~~~~~~~~~~~~~

ASAP7's extraction rules hold a single model, so each corner's SPEF is an extraction with the same rules, made in a session with that corner's libraries loaded.
The corners differ in their Liberty views and not in their parasitics.
Every net has the same total capacitance in the three files, and only the last digits of a few resistances and the numbering of their nodes differ.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - ``fast`` against ``6_final.spef``
     - nets that differ in ``slow``, ``typical``
     - largest difference of a net's resistance
   * - ``ebp_slice``
     - 36,707
     - equal
     - 32, 28
     - 0.07%
   * - ``ebp_frontend``
     - 18,303
     - equal
     - 2, 2
     - below 0.0001%
   * - ``ebp_top``
     - 12,368
     - equal
     - 4, 4
     - 0.0003%

The figures come from the trial named above.
The timing views are written from ``6_final.spef``, which the layout flow extracts with the same rules.
The sign-off's own extraction likewise takes one set of values for every corner.

The top's SPEF holds the top's own nets only.
A flat analysis reads each partition's SPEF under its instance, and the four slice instances take the same ``ebp_slice`` SPEF.

Constraints
~~~~~~~~~~~

The mode files source the flow SDC by its path in the project (``constraints/LEVEL.sdc``), and every constraint file sources the sign-off command's ``sdc.tcl`` for the mean clock arrival.
They are therefore read from the project's root on a machine with the sign-off command installed.
The port delays count from the mean clock arrival at the level's registers, as the chapter Port budgets describes.

Checking the views
~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` compares the released partition views with what the top was built and signed off on (``make views-check``, which ``make views`` also runs).

.. list-table::
   :header-rows: 1

   * - reader of a partition's views
     - files compared with ``build/views``
     - how
   * - the top's layout
     - the LEF and the slow and fast Liberty named in the logs of its steps (``ADDITIONAL_LEFS``, ``SLOW_LIB_FILES``, ``FAST_LIB_FILES`` in ``flow/ebp_top/config.mk``)
     - content hash, and the file is not newer than the step that read it
   * - the top's GDS merge
     - the LEF named in its technology file and the ``6_final.gds`` named in its log (``ADDITIONAL_GDS``)
     - content hash, the GDS not newer than the merge
   * - the top's GDS
     - the ``ebp_slice`` and ``ebp_frontend`` structures with everything below them
     - structure by structure, shapes and references as sets, so the order of records and the copies that the merge adds do not count
   * - the top's sign-off configuration
     - the LEF, GDS and three Liberty files of each ``[[macro]]``
     - content hash

It also requires that ``u_slice_0`` to ``u_slice_3`` are each an ``ebp_slice`` in the top's DEF and netlist and no other instance is, that the top's GDS defines one ``ebp_slice`` structure with no copy under another name, and that the top refers to it exactly four times, at the places and orientations that the DEF gives.
The released top GDS must equal the top's ``6_final.gds``.
The three Liberty views of each level, the top's among them, must keep their corners apart: the largest clock-to-output delay of the edge-triggered arcs must fall from slow to typical to fast, in one time unit.
A view written with several corners loaded takes the slow corner's delays into the fast one and would hide hold misses one level up, which is why the flow writes each corner's view in a session of its own (``flow/abstract.tcl``).
A missing or unreadable file fails the item, and so does a view with no clock-to-output arc.

On the trial above, ``make views`` in a copy of the project whose ``build`` held copies of those layouts gave ``PASS views: 27 items``.
``make signoff`` from a clean checkout at commit ``b485ec2`` gave the same 27 items on its views, and the view check with the corner order of the Liberty views, run on its own after that ``make signoff`` (``python3 scripts/check_views.py build/views build/ebp_top/flow --signoff signoff/ebp_top.toml``), passed all 30 items on those views.
The same check failed on three deliberately mismatched copies of the released views: a slice GDS with one shape moved by 1 nm, a front-end LEF with another size, and a top GDS whose fourth slice refers to a copy of the slice.
``tests/test_check_views.py`` (``make views-test``) builds small layouts and holds one matching case and fourteen that are each wrong in one way (among them a fast view that carries the slow delays, a view in another time unit and a view without arcs), all of which the check must fail.

Placing the top
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 406.944 x 298.080 um
   * - signal routing
     - M1 to M7
   * - power
     - straps on M7, M8 and M9; the M9 straps are the supply pins for the bumps
   * - keep-out
     - 35 x 35 um at the north-east corner, no cells and no shapes on M1 to M7, for the chip's process and thermal monitor
   * - west edge
     - clocks, resets, index stream, AHB-Lite, scan
   * - south edge
     - AXI4 read master
   * - east edge
     - pooled output, centred on the cross between the slices

The static drop inside the top is held to 2% of the supply and inside each partition to 1%, so the chip's grid above the bumps has the rest of its own budget.
The IR analysis takes each ``fakeram_256x128`` at 6 mW, ``fakeram_256x64`` at 4 mW, ``fakeram7_256x32`` at 2.5 mW and each two-port macro at 3 mW.

Spare cells
-----------

Every level carries spare cells in its base layers, so that a later change can be made in the metal layers alone.
They are placed in clusters, and each cluster holds the cells that a small change in this design most often needs: a decode term or a handshake condition (NAND2, NOR2, AOI22, OAI22 and the inverters), a compare or a parity bit (XOR2), a counter enable or a status bit with its register (the flip-flops), and a stronger driver for a new load (the x4 buffer).

.. list-table::
   :header-rows: 1

   * - cell
     - count in a cluster
     - input tied to
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - low
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - high
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - low
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - high
   * - ``XOR2x2_ASAP7_75t_R``
     - 1
     - low
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - low
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low (``D``, ``SI``, ``SE``); ``CLK`` on the site's clock
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - the cluster's own tie cells

The gates are of single drive and the regular threshold voltage, like most of the logic around them, so that a change does not move a path's timing far from what was signed off, and the buffer is the x4 that the layout flow uses for ports and long wires.
The flip-flop is the scan flip-flop that every register of the design uses.
The design's registers have a synchronous reset (chapter Specification, Resets), so a spare flip-flop that takes a control bit gets its reset from a spare gate in front of ``D``, and it has no reset pin to tie.
NAND inputs are tied low and NOR and OAI inputs high, the state of lowest leakage in the kit's views. AOI22 inputs are tied low with the NANDs, although AOI22x1 leaks 109 pW so against 69 pW tied high, about 8 nW over the chip's spares. Outputs are left open.
Each cluster has its own tie cells, so a change that uses one of its cells cuts only wires inside the cluster.

The gates and tie cells are marked dont_touch for the layout flow.
The spare flip-flops are left free, and their clock pins are connected before the clock tree is built to the clock port of the register at the cluster's site (``core_clk``, or ``ahb_hclk`` among the top's AHB slave), so the tree builder balances them with the other registers.
A change then needs no new clock branch and no clock route, which is the riskiest part of a metal-only change; the cost is the clock power of two flip-flops a cluster.
The spare flip-flops are on no scan chain.
A register made from one is neither loaded nor observed by scan, so the stuck-at faults of the logic that feeds it are observed only through functional paths, and the logic that it drives sees an uncontrolled value in capture.
For a control bit with some ten gates in its cone that is about 50 faults, against roughly 150,000 stuck-at faults in a slice (an estimate from its cell count, not a fault simulation).
The change can restore it by reconnecting ``SI``, ``SE`` and the neighbouring register's ``SI`` in metal, at the price of a chain one longer in the test program.

Clusters are placed after global placement, by a query of each level's registers.
One cluster goes to the register nearest the middle of each named group, then clusters are added where registers are still more than 20 um from one, and then where registers are farthest from any, until the count is reached.
At the top, the reset synchronizers and the port gate in the 8 um lane by the west edge are named as lanes: their clusters may stand beside the front-end's halo, and every register, those in the lanes too, is covered.
No cluster stands in a macro halo, a placement blockage or the monitor keep-out, and at the top they stand with the top's own logic in the channels, so no channel that only carries wires gets one.

.. list-table::
   :header-rows: 1

   * - level
     - groups that get a cluster
     - clusters
     - spare gates
   * - ``ebp_slice``
     - count pipeline, forwarding and drain search of each of the four subspace groups, drain control, reconstruction lanes, result buffer, input registers
     - 40
     - 400
   * - ``ebp_frontend``
     - miss table, AXI4 request, AXI4 return, configuration registers, merge, lookup, index input
     - 22
     - 220
   * - ``ebp_top``
     - broadcast station with the codebook write, the gather's cross, queue, south and north arms and output strip, register block, reset synchronizers, port gate
     - 26
     - 260

The spares of the slice are in every one of its four copies.
``scripts/spare_check.py`` reads each level's final DEF and holds every cluster to this content and tie scheme, the spare gates to at least 1% of the level's standard cells, and every register of the level to within 25 um of a cluster's centre; the figures of the release are in the README.

Spare cells used by release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (narrow AHB reads, chapter Interface, AHB-Lite slave and registers) is a metal-only change of the release 1.1 top that uses six cells of cluster 20, which stands among the AHB slave's registers on ``ahb_hclk`` at about (8, 274) um.

.. list-table::
   :header-rows: 1

   * - cell
     - function in the change
   * - ``spare_20_aoi``
     - not (hsize[0] and haddr[0], or hwrite)
   * - ``spare_20_nor0``, ``spare_20_inv0``
     - hsize[0] or haddr[1]
   * - ``spare_20_nor1``
     - neither of those nor haddr[0]
   * - ``spare_20_oai``
     - the new size term, which drives two inputs of the size decode's OR4
   * - ``spare_20_tie_low``
     - ties the two inputs of the unmapped-offset OR5 that took haddr[1] and haddr[0]

No spare flip-flop is used, so every scan chain is as it was and the change has no scan cost in registers.
By reasoning on the netlist, and without a fault simulation, six stuck-at faults of the changed logic can no longer be detected, because their pins now share a net or a tie with another pin of the same gate: the two OR5 inputs stuck at 0, the two OR4 inputs on the new size term stuck at 0, and the two AOI22 inputs on ``hwrite`` stuck at 1.
The tie net ``spare_20_low`` now also drives the two OR5 inputs, about 15 um outside the cluster, so a later change in cluster 20 that cuts that net must keep them tied.
The used cells and both tie nets are marked dont_touch again after the change.
The top keeps 255 spare gates (2.35% of its standard cells), and every register is still within 21.5 um of a cluster.
The AHB slave's registers now reach the next AOI22 and OAI22 in clusters 19 and 23, up to 28.4 um away, while every other kind of gate stays within 23.2 um of them.
``make checks-eco`` runs the spare check with these cells listed as used: each must drive logic, and every other spare cell keeps its ties.

The hand-off views of release 1.2 are those of release 1.1 for the partitions and those of the changed top, written by ``make views-eco`` into ``build/views-1.2`` and checked as above.

Clocks and resets
-----------------

``core_clk`` (0.833 ns from release 1.4, 0.937 ns up to release 1.3) is the LPDDR5X-9600 controller clock at 1:8 (LPDDR5X-8533 up to release 1.3), and ``ahb_hclk`` (2.5 ns) is the fabric clock, asynchronous to it.
In the mode ``shift`` both run at 10 ns, with ``scan_en`` and ``test_mode`` high.
Both must be held low in functional operation, because the layout flow gives paths from them the shift period.
From release 1.4 the functional constraints of the top also cut the setup of scan data (``scan_in`` and ``scan_out``), which the mode ``shift`` times at 10 ns, so a chip-level functional timing run must hold ``scan_en`` low in the same way.
The ports, their budgets and every latency at them are those of release 1.3, except that a miss's read reaches ``axi_arvalid`` one ``core_clk`` edge later, behind the top's read address register slice (chapter Interface, AXI4 read master).
From release 1.5 ``axi_rready`` stays low while the front-end's queue of 16 returns is full, for at most about 70 cycles at a time, so the memory side must hold read data for up to the 64 outstanding reads when misses come in runs (chapter Interface, Where requests meet).

``core_rst_n`` is asynchronous, is also the reset of the memory side of the AXI4 port, and must be held for at least 16 ``core_clk`` cycles and 4 ``ahb_hclk`` cycles.
``ahb_hresetn`` is synchronous to ``ahb_hclk`` and must be held for at least 2 cycles.
The index source and the receiver of the pooled output are not reset by ``core_rst_n``.
What each reset clears and what the other side sees is given in the chapter Interface.

From release 1.3 every SRAM macro inside the partitions is clocked through a clock gate of its own (chapter Specification, Clock-gate domains).
The gates sit inside the partitions, so no port, budget or view format changes, and the partitions' timing views include the delay of the gated macro branches.
``scan_en`` opens every gate, so the macros are clocked in every shift cycle as before.

Port budgets
------------

The top's port delays are the specification's and count from the mean clock arrival at the top's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - index stream, pooled output
     - 375 ps
     - 375 ps
   * - AXI4 read master
     - 470 ps
     - 420 ps
   * - AHB-Lite slave, on ``ahb_hclk``
     - 1,250 ps
     - 1,250 ps
   * - scan, in ``shift``
     - 2.5 ns
     - 2.5 ns

The partitions' budgets are in the chapter Port budgets.

Scan
----

The top has 24 chains, which never mix clocks: 0 to 3 through the front-end, 4 to 19 through the four slices, 20 to 22 through the top's own ``core_clk`` registers and 23 through its ``ahb_hclk`` registers.
ASAP7's scan flip-flop has only an inverted output, and each chain ends with an inverter where its count of flip-flops is odd, so every chain passes its data without inversion.
Each chain of a level's own flip-flops is ordered on that level's final placement.
Its first flip-flop stands within 20 um of its ``scan_in`` pin and its last within 20 um of its ``scan_out`` pin, so a scan port's arc in a partition's timing views holds only a short wire.
A partition's chain at the top is wired from the top's port to the partition's pin and back with only the buffers of that wiring, and the 20 um apply at the partition's own pins.
The two flip-flops of the asynchronous-assert reset synchronizer are not scan flip-flops, and ``test_mode`` holds its output inactive.
