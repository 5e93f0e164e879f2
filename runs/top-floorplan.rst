Top floorplan and placement
===========================

Runs 04, 11 to 14, 17 and 22 to 24 (``make pnr-ebp_top-place``, and the stock ``cts`` and ``grt`` steps for 14, 17 and 22), with the partitions as blocks from their views (``make pnr-ebp_slice-abstract pnr-ebp_frontend-abstract``, one corner a session, from the constraints without port drivers).
Run 04 took a netlist synthesized before the RTL was released, and the later runs the released one.
Runs 04 and 11 to 13 read the views of the placed partitions, and runs 14, 17 and 22 to 24 those of the routed ones (``ABSTRACT_STAGE=final``).
The placed layout of run 22 is ``ebp_top_placed.png``.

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
The station and the gather's control are kept in a region over the cross, 80 um along each arm, and the gather's output stage in the east strip within 60 um of the cross's y.

Results
-------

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
The regions of run 13 are kept, and runs 17 and 22 use them: the entries settle between the cross and the strip, and only a few bits remain far out.

Paths that need the RTL changed
-------------------------------

Every failing functional endpoint of runs 11 to 13 is a data or spare register of the gather's output stage (``u_gather.u_output``), and every such path starts at the read pointer of the gather's centre queue::

    u_gather.read_pointer[1]/QN         83.65
    (select tree to 257 multiplexers)  481.66
    _06336_/Y (OA332x2, read multiplexer) 776.73
    (wire to the east strip)          1118.72
    u_gather.u_output.pool_data[77]/D 1251.50   required 861.89, slack -0.390

The read multiplexer of the three queue entries is not registered, so one cycle has to carry a select fanout of 257 (about 0.4 ns) and the 150 to 300 um from the cross to the output stage (about 0.5 ns).
Either alone fits.
The fix is to register the queue's output at the cross (the output stage already takes a valid and ready handshake, so one more register stage with its own skid entry serves), and to hold the read pointer one-hot in copies of one per 32 data bits, kept by synthesis.
Run 04's netlist failed the same way on ``u_gather.slice_select`` (fanout 1,024 into the slice multiplexer), which the released RTL no longer shows.

The port gate is the second path.
In run 22 the worst functional endpoint is ``u_gather.u_output.pool_valid``, reached from the reset synchronizer (``u_reset.u_release_sync.stage[1]``) through ``port_open_next``: the synchronizer sits by ``core_rst_n`` in the south-west corner, and the way to the east strip is about 550 um (1,110 ps against 864 ps).
The same gate (``u_reset.port_open``) also closes ``idx_ready`` on the west edge, with 375 ps of the period left to the port.
Runs 23 and 24 kept the reset logic at the cross and by the front-end's north-east corner.
``idx_ready`` then missed by 0.326 and 0.204 ns, because its way to the west edge runs round the front-end, and both runs were set back.
One register cannot serve both edges of a 407 um die.
The fix is a copy of the gate for each port (one beside ``idx_ready``, one in the gather's output stage), both set from ``released & released_delayed`` as now, kept apart by synthesis, so that both ports still close at the same edge.

Faults in the constraints and ports
-----------------------------------

``check_placed`` fails the top on 18 unconstrained endpoints, so ``make pnr-ebp_top-place`` stops before its floorplan check (which passes when run by hand).

* ``axi_arlen``, ``axi_arsize``, ``axi_arburst`` and ``axi_araddr[3:0]`` are constants inside the front-end, and its timing view has no arcs to those pins. The top's outputs are then untimed. Driving them from constants in the top removes the pins from the partition.
* ``u_reset.u_release_sync.stage[0]/D`` takes ``core_rst_n`` with no constraint. It needs a bounded path with its written reason, as the other reset inputs have.
* ``scan_en`` and ``test_mode`` carry input delays against both clocks, so the flow times ``scan_en`` launched by ``ahb_hclk`` into ``core_clk`` registers (-0.368 ns in run 04). The scan paths from the west edge to the far slices cannot meet one core cycle either. The flow spends repair on both. A setup multicycle on the shift paths and no ``ahb_hclk`` delay on the enable into the core, with hold left as it is, would keep the hold repair that leaving the enable free is meant for.

Clock tree and global route
---------------------------

Runs 14, 17 and 22 took the top on through the clock tree and global routing, with the partitions' views from their routed layouts (``ABSTRACT_STAGE=final``: runs 09 and 10 for run 14, 16 and 10 for run 17, 21 and 19 for run 22).
The views carry the partitions' own clock latency (``max_clock_tree_path`` of 261 ps in the slice at SS), and the top's tree delivers the clock to the partition pins that much earlier than to its own registers:

.. list-table::
   :header-rows: 1

   * - clock pin (run 17, SS, placed wires)
     - arrival
   * - slice pins ``u_slice_0`` to ``u_slice_3``
     - 187.7 to 188.8 ps, so about 449 ps at their registers
   * - front-end pin
     - 212.5 ps, so about 438 ps at its registers
   * - top registers
     - 64.5 (AHB side) to 451.6 ps; 446 ps at the station

Global routing of run 14 overflowed on 8,076 gcell edges, almost all on M2, M4 and M6 in the horizontal arms of the cross (152% at (189.2, 141.4) um).
Half of every slice's results left from its north edge, and in the horizontal arms those wires can only run inside the 12 um channel.
Run 17 took the slice of run 16, with all of ``res_data`` on the east edge, which faces a vertical arm where the wires can rise to M7 over the slices.
The overflow fell to 1,327 edges, now vertical (M3, M5, M7) at the south end of the vertical arm (120% at (225.7, 104.9) um), where the results of the two southern slices meet on their way to the gather.
Run 22 overflowed on 1,027 edges (122% at (189.2, 145.9) um), and its tree reached the slice pins at 207 to 212 ps and the front-end pin at 235 ps, so the partitions' registers at about 470 ps, against 495 ps at the station.

Not done
--------

The top was not routed in detail, and has no final views: its placement does not meet the target, the gather needs the RTL change above, and global routing still overflows.
The next step on the overflow is to let the gather's slice multiplexer sit in the vertical arms, where the results of the two slices on either side of an arm can be combined beside their pins, before the centre.
