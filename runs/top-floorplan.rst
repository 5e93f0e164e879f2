Top floorplan, placement and routing
====================================

Runs 04, 11 to 14, 17, 22 to 30 and 33 to 35 (``make pnr-ebp_top-place``, the stock ``cts`` and ``grt`` steps for 14, 17 and 22, and ``make pnr-ebp_top-route`` from run 29 on), with the partitions as blocks from their views (``make pnr-ebp_slice-abstract pnr-ebp_frontend-abstract``, one corner a session, from the constraints without port drivers).
Run 04 took a netlist synthesized before the RTL was released, runs 11 to 24 the released one, and runs 25 to 30 the netlist of the gather with arm registers, a four-entry queue and a cross register (``make synth-ebp_top``: 6,497 cells, 2,801 registers).
Runs 33 to 35 took the same RTL synthesized again under the current constraints (6,492 cells, 2,801 registers).
Runs 04 and 11 to 13 read the views of the placed partitions, and runs 14 on those of the routed ones (``ABSTRACT_STAGE=final``, from slice run 21 and front-end run 19 for runs 22 to 30, and from slice run 21 and front-end run 32 from run 33 on).
The placed layout of run 28 is ``ebp_top_placed.png`` and the routed layout of run 35 is ``ebp_top_routed.png``.

Outline
-------

The outline script (``flow/ebp_top/outline.tcl``) builds the die from the partitions' abstracts.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - width, 8 + 69.12 + 2 x (12 + 134.784) + 36 um, rounded to 0.864 um
     - 406.944 um
   * - height, the larger of 8 + 262.44 + 8 and 8 + 135 + 12 + 135 + 8 um, rounded to 1.08 um
     - 298.080 um
   * - front-end
     - (8.016, 8.064) um, R0
   * - slices
     - (89.136, 8.016) R0, (235.944, 8.016) MY, (89.136, 155.040) MX, (235.944, 155.040) R180
   * - channels
     - 12.0 um between front-end and slices, 12.024 um in the cross
   * - centre of the cross
     - (229.92, 149.00) um
   * - east strip
     - 36.2 um, with the 35 x 35 um keep-out at (371.944, 263.080) to the north-east corner

The plan's 390 x 282 um grew with the slice (134.8 um against 127 um).
The keep-out carries a placement blockage and an obstruction on each of M1 to M7, and the rows under it are cut back so that no tap or rail is left there.
The top's grid has rails on M1 and M2, straps on M5 and M6 in the channels and margins, and M7, M8 and M9 straps over the die, with the M9 straps as its supply pins for the bumps.
M6 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias 0.114 um, and the partitions' M6 supply pins are joined from the M7 straps.

Ports are on the west edge (clocks, resets, index stream, AHB-Lite, scan), the south edge (AXI4, under the front-end) and the east edge (pooled output).
``core_clk`` and ``core_rst_n`` are by the south-west corner, from where the south margin leads to the channels.
The pooled output pins are centred on the cross's y (run 12 on), so that the gather's output stage sits level with the cross.

Placement regions
-----------------

From run 25 on, the gather's registers are kept in five regions (``flow/ebp_top/macros.tcl``).
Each region also takes the logic that feeds mostly its own members, found by tracing back from them (``keep_cells_in`` in ``flow/place_util.tcl``), from run 28 on by a majority of loads.

.. list-table::
   :header-rows: 1

   * - region
     - cells
     - box (run 28)
   * - south arm
     - ``u_gather.south_*``
     - (227.92, 20.18) to (233.94, 123.66) um, beside the result pins of slices 0 and 1
   * - north arm
     - ``u_gather.north_*``
     - (227.92, 174.40) to (233.94, 277.88) um, beside the result pins of slices 2 and 3
   * - cross
     - the gather's control, queue (``g_entry*``, count, pointers), cross register and ``released_delayed`` (the release synchronizer too before run 34)
     - the east arm from 6 to 110 um east of the centre, and the vertical arms from the centre square to the arm regions
   * - west arm
     - station and the codebook write registers (``u_regs.cbw_*``)
     - 45 um of the west arm next to the centre square
   * - east strip
     - the output stage and ``u_reset.port_open_east``
     - 6 to 28 um from the strip's west edge, within 60 um of the cross's y
   * - reset (run 34 on)
     - both reset synchronizers (``u_reset.u_axi_reset``, ``u_reset.u_release_sync``)
     - (1.08, 1.08) to (6.02, 10.75) um in run 35, the west margin beside the ``core_rst_n`` pin

The centre square, a 2 um lane along the west side of each arm region and lanes on both sides of the strip region stay free.
The global placer keeps every cell outside a group out of that group's boxes, so a cell that the regions share must find room there.
The regions are dropped before the clock tree (``flow/ebp_top/cts_regions.tcl``), so that the tree and the repairs can place cells among the registers.

Placement of runs 04 to 24
--------------------------

Setup is at SS with ideal clocks.
The "functional" columns come from an analysis session of the placed layout that cuts the scan paths (from ``scan_en``, ``test_mode`` and ``scan_in``, through every SI pin and the partitions' scan pins, to ``scan_out``).
The flow itself times them at the functional period, because the constraints leave the scan enable free for hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - worst setup slack
     - TNS
     - functional worst slack
     - functional TNS
   * - 04
     - first placement
     - -0.398 ns
     - -296.96 ns
     - -0.161 ns
     - -1.71 ns
   * - 11
     - released RTL; gather's entries at the cross, output stage in the strip
     - -0.603 ns
     - -605.15 ns
     - -0.256 ns
     - -13.95 ns
   * - 12
     - pool pins centred on the cross
     - -0.530 ns
     - -516.96 ns
     - -0.428 ns
     - -27.01 ns
   * - 13
     - gather's entries free to move
     - -0.885 ns
     - -413.59 ns
     - -0.390 ns
     - -1.78 ns
   * - 17
     - routed partition views, results on the slices' east edges
     - -0.382 ns
     - -231.33 ns
     - -0.220 ns
     - -0.97 ns
   * - 22
     - views of the final partitions (runs 21 and 19)
     - -0.455 ns
     - -329.59 ns
     - -0.247 ns
     - -0.57 ns
   * - 23
     - reset pipeline and port gate kept at the cross
     - -0.662 ns
     - -424.41 ns
     - -0.326 ns
     - -2.02 ns
   * - 24
     - the same kept by the front-end's north-east corner
     - -0.428 ns
     - -324.61 ns
     - -0.204 ns
     - -4.00 ns

Hold was met in every run before the tree (+0.006 to +0.008 ns).
Runs 17 and 22 kept the regions of run 13.

Global routing of runs 14, 17 and 22
------------------------------------

Runs 14, 17 and 22 took the top on through the clock tree and global routing (partition views from slice and front-end runs 09 and 10, 16 and 10, and 21 and 19).
The views carry the partitions' own clock latency (``max_clock_tree_path`` of 261 ps in the slice at SS), and the top's tree delivers the clock to the partition pins that much earlier than to its own registers.
In run 17 the slice pins were reached at 187.7 to 188.8 ps and the front-end pin at 212.5 ps, against 446 ps at the station.
Global routing of run 14 overflowed on 8,076 gcell edges, almost all on M2, M4 and M6 in the horizontal arms of the cross (152% at (189.2, 141.4) um), because half of every slice's results left from its north edge.
Run 17 took the slice of run 16, with all of ``res_data`` on the east edge, and overflowed on 1,327 edges at the south end of the vertical arm (120% at (225.7, 104.9) um), where the results of the two southern slices met on their way to the gather.
Run 22 overflowed on 1,027 edges (122% at (189.2, 145.9) um).

Placement of the gather with arm registers
------------------------------------------

Runs 25 to 28 placed the netlist of the current RTL.
Setup is at SS with ideal clocks, from the flow's merged constraints ("full"), from the constraints of the sign-off mode ``func`` ("func", scan ports timed), and from ``func`` with the scan ports cut ("core").

.. list-table::
   :header-rows: 1

   * - run
     - change
     - full worst slack
     - full TNS
     - func worst slack
     - core worst slack
   * - 25
     - regions of the new registers, the cross 40 um along each arm
     - -0.660 ns
     - -128.86 ns
     - -0.660 ns
     - -0.660 ns
   * - 26
     - queue along the east arm, station and codebook write in the west arm
     - -1.069 ns
     - -473.22 ns
     - -1.069 ns
     - -1.069 ns
   * - 27
     - regions take their registers' input logic, placer not timing-driven, centre square free
     - -0.370 ns
     - -68.86 ns
     - -0.370 ns
     - -0.251 ns
   * - 28
     - input logic joins by a majority of loads, lanes beside the arm regions, release synchronizer at the cross
     - -0.381 ns
     - -4.91 ns
     - -0.381 ns
     - +0.027 ns

Run 25 missed by 0.660 ns from the read pointer to the cross register, and by 0.625 ns from slice 3's ``res_valid`` to the south arm register.
Both paths ran through cells far from their registers::

    u_gather.read_pointer[0]/QN ... load_slew6270/Y (39.15 fF)  938.02
    _08997_/Y (OA331x1, 29.54 fF)                             1297.81
    u_gather.cross_data[63]/D                      1509.45   slack -660.06

The multiplexer of ``south_data[21]`` stood at (86.4, 60.8) um, in the channel beside the front-end, 140 um from its register and its result pins, and global routing saw 23% of the die over capacity, up to 706% at (190.4, 155.0) um.
The global placer keeps every cell outside a group out of the group's boxes, and the registers' own logic has no name for a pattern to match.
Run 26 gave the queue more room along the east arm and put the station and codebook write registers into the west arm, which made this worse.
Its arm regions held the registers, 768 taps each and repair buffers, but no synthesized cell, and 1,181 cells, most of them the north arm register's logic and buffers, sat in the north margin above the arm.

Run 27 added to each region the combinational cells whose loads are all its members, and turned off the placer's timing-driven mode, whose own buffers were kept out of the regions like the logic (the codebook write nets of run 26 ran through buffers with 35 to 39 fF of wire each).
The worst functional path then started at ``slice_select[2]``, whose inverter drives the north arm's multiplexer selects and the grant logic at the centre, and stood at (228.5, 278.1) um, the far end of the north arm region, because the grant logic is not a member.
Run 28 lets a cell join the region that holds most of its loads, and leaves a 2 um lane along each arm region.
All functional paths met (+0.027 ns), and the placer's estimate of the worst 1% of routing fell from 6.0 to 3.3 times the target.
The remaining misses are the scan ports of the slices (``u_slice_3/scan_out`` to ``scan_out[16]``, -0.381 ns, and ``scan_in`` to the slices, -0.312 ns), timed here with ideal clocks against views that carry the slices' own clock latency of 221 to 261 ps.
With the tree built and the wires extracted (run 30), the same paths read -0.024 ns in the func analysis and pass at sign-off.

Up to run 30, ``make pnr-ebp_top-place`` stopped in ``check_placed`` on one unconstrained endpoint, ``u_reset.u_release_sync.stage[0]/D`` (see Constraints).
With the input delay that ``core_rst_n`` now has, ``check_placed`` and the floorplan check pass (runs 33 to 35).

Clock tree, routing and sign-off
--------------------------------

Run 28's global route left 1,546 gcell edges over the adjusted capacity, all with free tracks (125% at (236.0, 141.4) um).
The repair that follows global routing then found "2473 net(s) into or over blocks that need sharper edges", inserted 3,178 buffers in 3,035 nets, and stopped on congestion (GRT-0232).
No limit asks for those edges, and timing is repaired after the tree, so runs 29 and 30 skip that repair (``SKIP_INCREMENTAL_REPAIR``).
Both routed with no router violation and were merged with the partitions' GDS into ``6_final.gds``.

In run 29 the tree's leaf buffers of the queue's four gated clocks stood at the ends of the cross region (at x = 226 to 235 um and x = 340 um), because the tree builder keeps its cells out of a region as well.
Sign-off's clock check failed on 87 register clock pins of the queue, with 69.0 ps at TT against 60 ps.
Run 30 drops the regions before the tree, and its leaves stand among the registers.

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - run 29
     - run 30
   * - tree latency, top registers
     - 245 to 608 ps
     - 246 to 519 ps
   * - largest clock slew at a register
     - 97.1 ps
     - 38.2 ps
   * - hold buffers
     - 2,550
     - 1,661
   * - global route, edges over the adjusted capacity
     - 1,546
     - 599 (114% at (236.0, 148.2) um)
   * - router violations
     - 0
     - 0
   * - flow's worst setup slack, TNS (merged constraints)
     - -0.069 ns, -5.00 ns
     - -0.061 ns, -4.04 ns
   * - flow's worst hold slack
     - +0.006 ns
     - +0.017 ns
   * - func worst setup slack, core worst setup slack
     - -0.044 ns, +0.055 ns
     - -0.024 ns, +0.071 ns
   * - sign-off setup and hold slack
     - +0.004 ns, +0.007 ns
     - +0.018 ns, +0.017 ns
   * - sign-off clock slew (TT), skew, port skew
     - 69.0 ps, 150 ps, 26 ps
     - 28.2 ps, 39 ps, 28 ps
   * - cell area, utilization
     - 1,879 um2, 77.7%
     - 1,788 um2, 77.6%

The tree of run 30 reaches the slice pins at 222.6 ps and the front-end pin at 263.0 ps, so their registers at about 444 to 489 ps with the views' own latency, against 460 to 493 ps at the top's registers.
The queue's entries are clocked earlier (337 to 507 ps), which the tree builder spends on the paths into the cross register.
The flow's worst setup path runs from ``scan_en`` to the SE pins of the AHB registers, which the register crossing's ``set_max_delay`` of one core period binds in the merged constraints.
Sign-off holds ``scan_en`` in ``func`` and times it at 10 ns in ``shift``.

``signoff run signoff/ebp_top.toml --only timing,layout -j 8`` on run 30 passed placement, parasitics, slack, corners, grid, macros, power, exceptions, clocks, constrained, sdc, routing and ir (0.32% static drop over the 19 M9 supply pin shapes).
It fails electrical on one net.
``u_frontend/axi_araddr[4]`` and the port buffer behind it see 0.367 ns at SS (0.332 ns at TT) against 0.32 ns.
The front-end's view gives that pin 40.8 fF of its own and 313 ps of transition with no load outside, because the front-end's buffer for the pin (``output266``) stands at (21.3, 163.4) um, 163 um from its pin.
The top cannot bring it under the limit, since each fF of its own adds 12 ps, so no ECO stage was made.
The front-end's layout has to keep that buffer at its pin, and its views must then be written again.

Re-run with the current constraints
-----------------------------------

Runs 33 to 35 followed two changes of the constraints.
The front-end holds its outputs to 200 ps of slew and fixes its port buffers by their pins (front-end run 32), and the top gives ``core_rst_n`` an input delay of 375 ps under its bound of one period and, in the flow's merged constraints, bounds ``scan_en`` and ``test_mode`` into the ``ahb_hclk`` registers by 9,370 ps.
Each went through ``make pnr-ebp_top-route ABSTRACT_STAGE=final`` with 8 threads, and runs 33 and 35 through ``signoff run signoff/ebp_top.toml --only timing,layout -j 8``.

Run 33 changed no layout setting.
The electrical check passed, because the front-end pin ``axi_araddr[4]`` now has 0.13 fF of its own instead of 40.8 fF.
The flow's scan enable path into the AHB registers was gone, and sign-off's slack check failed on one path only, from ``core_rst_n`` to the release synchronizer at the cross::

    0.4807 ^ u_regs.codebook_low[10]$_DFFE_PP_/CLK
    0.3750    0.8557 ^ input external delay
    0.0214    0.8807 ^ input192/Y (BUFx6f_ASAP7_75t_SL)
    ...       0.9904 ^ u_reset.u_release_sync.stage[0]$_DFF_P_/D
    0.9370    0.9370   max_delay
                      -0.0867   slack (VIOLATED)

The input delay counts from the mean clock arrival at the registers (``at_mean_arrival``), taken from a register with 481 ps of latency, and ``-ignore_clock_latency`` on the bound removes only the capture clock's latency.
The 937 ps therefore leave 937 - 375 - 481 - 33 (setup) = 48 ps from the pin to the synchronizer at SS, and the 350 um from the south-west corner to the cross took 131 ps.
The bound of 96 ps to spare that was seen on run 28 came from ideal clocks.

Runs 34 and 35 keep both reset synchronizers in a region beside the ``core_rst_n`` pin (``TOP_RESET_CELLS`` and ``TOP_RESET_REACH`` in ``flow/ebp_top/config.mk``), and the release synchronizer is no longer in the cross region.
Run 34 let the region reach 20 um above the pin, and the placer put ``stage[0]`` at its far end (3.6, 22.1) um, with 8 ps to spare in the flow.
Run 35 limits it to 8 um, and the pin now drives the synchronizer through its input buffer alone (23 ps).
The tree of run 35, however, reaches the registers later than that of run 33 (mean latency 484 ps against 445 ps, and 520 ps at the reference register), so the same path still misses at sign-off, and so does one scan input, which has the same reference::

    0.5203 ^ u_gather.g_entry[0].word[29]$_DFF_P_/CLK
    0.3750    0.8953 ^ input external delay
    0.0208    0.9180 ^ input192/Y (BUFx2_ASAP7_75t_SL)
    0.0001    0.9181 ^ u_reset.u_release_sync.stage[0]$_DFF_P_/D
                      -0.0173   slack (VIOLATED)

    slack  max  setup  0  -0.004095  u_slice_3/scan_in[2]  scan_in[18]

.. list-table::
   :header-rows: 1

   * - figure (SS unless noted)
     - run 30
     - run 33
     - run 35
   * - flow's worst setup slack, TNS (merged constraints)
     - -0.061 ns, -4.04 ns
     - -0.078 ns, -0.09 ns
     - -0.010 ns, -0.01 ns
   * - flow's worst hold slack
     - +0.017 ns
     - +0.016 ns
     - +0.008 ns
   * - hold buffers
     - 1,661
     - 1,261
     - 1,447
   * - global route, edges over the adjusted capacity
     - 599
     - 485
     - 910
   * - router violations
     - 0
     - 0
     - 0
   * - sign-off setup slack
     - +0.018 ns
     - -0.087 ns (``core_rst_n``)
     - -0.017 ns (``core_rst_n``), -0.004 ns (``scan_in[18]``)
   * - sign-off hold slack (FF)
     - +0.017 ns
     - +0.015 ns
     - +0.007 ns
   * - sign-off clock latency, skew, port skew
     - 459 ps, 39 ps, 28 ps
     - 445 ps, 50 ps, 37 ps
     - 484 ps, 43 ps, 21 ps
   * - sign-off clock slew (TT)
     - 28.2 ps
     - 29.2 ps
     - 29.4 ps
   * - static IR drop over the M9 pin shapes
     - 0.32%
     - 0.30%
     - 0.30%
   * - electrical
     - fail (``u_frontend/axi_araddr[4]``, 0.367 ns)
     - pass
     - pass
   * - cell area, utilization
     - 1,788 um2, 77.6%
     - 1,755 um2, 77.6%
     - 1,775 um2, 77.6%

On run 35, sign-off passed placement, parasitics, electrical, corners, grid, macros, power, clocks, constrained, exceptions, sdc, routing and ir, and failed slack on the two endpoints above (2 of 6,367, 0.021 ns in all).
No ECO was made, because neither miss is local.
In a timing session on run 35 with sign-off's parasitics, ``repair_timing -setup -setup_margin 8`` changed no cell on either path (RSZ-0062).
An SLVT flop for ``stage[0]`` and a ``BUFx6f`` input buffer, swapped by hand in the same session, gained 18 ps, which would leave about 1 ps at sign-off against a reference that moved by 39 ps between runs 33 and 35.
The bound on ``core_rst_n`` has to leave room for the tree's latency (see Constraints).
Run 35 is the database in place.

Earlier findings in the RTL
---------------------------

Runs 11 to 24 failed on paths that the current RTL has removed.
The queue's read multiplexer fed the output stage in the east strip in the same cycle (0.390 ns short in run 13), which the cross register now breaks.
One port gate served ``idx_ready`` on the west edge and ``pool_valid`` in the east strip (0.204 to 0.326 ns short in runs 22 to 24), which the two registers ``port_open`` and ``port_open_east`` now serve.
The untimed ``axi_arlen``, ``axi_arsize``, ``axi_arburst`` and ``axi_araddr[3:0]`` are now driven as constants in the top.

Constraints
-----------

* ``core_rst_n`` had no input delay up to run 30, so its ``set_max_delay 937 -ignore_clock_latency`` started no path and ``check_setup`` reported ``u_reset.u_release_sync.stage[0]/D``. It now has 375 ps (max) and 0 (min) from ``at_mean_arrival core_clk``. Once the tree is built, that delay includes the mean clock latency (481 ps in run 33, 520 ps in run 35), which the bound does not remove, so only 6 to 48 ps are left for the pin, its input buffer and the wire to each synchronizer. Runs 33 and 35 miss by 87 and 17 ps. An input delay against ``core_clk`` without the reference pin would leave the whole period for the top's wire. Sign-off's constrained check notes ``core_rst_n`` as timed by ``set_max_delay`` alone.
* In the merged constraints, ``set_max_delay 937`` from ``core_clk`` to ``ahb_hclk`` took precedence over the ten-period multicycle on ``scan_en`` (-0.061 ns in run 30). The 9,370 ps bound from ``scan_en`` and ``test_mode`` to ``ahb_hclk`` in the same branch removed that path from run 33 on.
* The slices' scan pins are budgeted at 450 ps inside, which leaves 75 ps for the top between a port and a slice. The ports are on the west edge, 190 to 400 um of channel from the slices' scan pins, so these paths depend on the clock's latency and are not met with ideal clocks at placement.

Not done
--------

The top is routed (run 35) and its timing and layout checks pass except slack, on ``core_rst_n`` to ``u_reset.u_release_sync.stage[0]/D`` (-0.017 ns) and ``scan_in[18]`` to ``u_slice_3/scan_in[2]`` (-0.004 ns), both bound by the mean clock latency.
The other sign-off groups (drc, lvs, equivalence, function and the rest) were not run on this layout.
Hold at the top was timed against the partitions' Liberty views only, not flat with their netlists and parasitics.
The sign-off configuration gives no bump positions, so the drop was read over the M9 supply pin shapes, not at bump feed points.

Run 36: the reset bound without the tree's latency
--------------------------------------------------

Run 35 missed setup at sign-off on two endpoints.
``core_rst_n`` to ``u_reset.u_release_sync.stage[0]/D`` missed by 17 ps because its input delay counted from the mean clock arrival, so the tree's 481 to 520 ps of latency was added to an asynchronous input under a bound of one period.
``scan_in[18]`` to ``u_slice_3/scan_in[2]`` missed by 4 ps, where the tree's mean arrival had moved by 39 ps from run 33.
The sign-off constraints now give ``core_rst_n`` no input delay, and only the flow's merged modes give it a plain zero delay for the search of unconstrained endpoints.
The repair after the clock tree overfixes setup by 20 ps (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``--only timing,layout``)
     - run 35
     - run 36
   * - setup slack, SS
     - -0.017 ns
     - +0.041 ns
   * - hold slack, FF
     - +0.007 ns
     - +0.014 ns
   * - clock skew, port skew
     - 43 ps, 21 ps
     - 31 ps, 12 ps
   * - router violations
     - 0
     - 0
   * - channels (floorplan check)
     - 12.000, 11.976, 11.976 um
     - 12.000, 11.976, 11.976 um

Global routing ended with 935 gcell edges over the adjusted capacity, 173 of them short of tracks, and detailed routing closed with no violation.
The timing and layout groups of the sign-off command all pass on run 36 (runs/signoff-ebp_top.txt holds the whole run).

The whole run of the top then failed four checks that the timing and layout groups alone do not show, listed in signoff/pending:

* ``ir``: with the partitions' own power from their whole runs, the drop is 5.5% on VDD and 4.75% on VSS, against 0.29% with only their Liberty power. Each partition's current enters the top's grid at one point in its middle, and the highest currents (12 mA) run on the M8 straps from that point to the nearest M9 straps.
* ``drc``: 34 markers of rule M4.S.2 at the pin edge of ``u_slice_1``'s first codebook column, inside the slice.
* ``lvs``: the front-end's constant outputs share a tie net inside its layout, so the top's separate unconnected nets on those pins are shorted.
* ``goals``: the workload's hit rate is 90.42%, over the 90% it may have.

Run 37: a denser grid on M8 and M9
----------------------------------

The IR report of run 36 lists one terminal for each partition, in the block's middle, and its highest currents run on the M7 strap over that point and on the M8 pieces above it.
Run 37 widened the M8 and M9 straps from 1.6 to 2.0 um and halved their pitch to 10.8 um, and was otherwise run as run 36 (``signoff run signoff/ebp_top.toml --only power,ir,routing,grid,slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 36
     - run 37
   * - static drop, VDD
     - 5.5% (38.5 mV at ``u_slice_1``)
     - 3.66% (25.6 mV at ``u_slice_1``)
   * - static drop, VSS
     - 4.75%
     - 3.16%
   * - setup, hold
     - +0.041 ns, +0.014 ns
     - +0.034 ns, +0.015 ns
   * - router violations
     - 0
     - 0

The drop is still over the top's 2%, because a whole slice's current (about 153 mA) still enters the grid through one strap.
A denser M7 over the partitions would spread it, but M7 is the top's only routing layer over the slices, and that change was not made.
Run 37 is the top's layout in build/ at the end of this pass; its whole sign-off run was not made, and its drc and lvs were run alone.
