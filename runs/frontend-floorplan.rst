Front-end floorplan
===================

Runs 03, 07, 10, 19, 31 and 32 (``make pnr-ebp_frontend-place``, then ``pnr-ebp_frontend-route``) with ``constraints/ebp_frontend.sdc``.
Run 03 took a netlist synthesized before the RTL was released, the later runs the released one.
Runs 31 and 32 took the netlist synthesized again under the constraints that hold every output pin to 200 ps of slew (13,366 cells, 4,111 registers).

Outline
-------

The west column of three data banks sets the height, and the starting utilization of 54% sets the width (``flow/ebp_frontend/outline.tcl``).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the synthesized netlist
     - 2,098.3 um2
   * - macros (4 x 16.72 x 84, 4 x 8.36 x 42 and 8.36 x 28 um)
     - 7,256.5 um2
   * - core height, 3 x 84 um of data banks and 8 um for the AXI logic below them
     - 260 um
   * - core width, (2,098.3 + 7,256.5) / 0.54 / 260
     - 66.6 um
   * - die, with 1.08 um from core to die and rounded to 0.864 by 1.08 um
     - 69.120 x 262.440 um
   * - utilization at the floorplan
     - 53.7%

The plan's 67.5 x 262 um holds within 1.6 um.

Macros and pins
---------------

Three data banks stand in an MY column against the west edge, flush with the top of the core, and face east.
The inner column faces west and holds, from the south, the miss table (by the AXI pins), the fourth data bank and two tag banks, 198.9 um with the 0.96 um gaps.
It stands 4 um west of the last two tag banks, which face west from the east edge, one at each end of the edge.
The logic column between the west column and the inner column is 17.2 um wide.
It is narrower than the plan's 30 um because the macros take 16.72 + 16.72 + 8.36 um and the channels 8 um of the 66.6 um core.
The logic also fills the 8.4 um strip beside the narrow macros of the inner column, and the middle of the east edge between the two tag banks.

The broadcast pins (``upd_*``, ``bank_free``) and ``core_clk`` are centred on the east edge on M4, the index stream on the west edge on M6 (the data banks block M4 there), the AXI4 pins on the south edge and the configuration, status, reset and scan pins on the north edge, towards the register block in the top's north-west corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - worst setup slack (SS)
     - worst hold slack
     - overflow
     - DRC
     - IR drop
   * - 03
     - placed
     - met (the figure was cut at 0)
     - (ideal clock)
     - 3 gcell edges
     - not routed
     -
   * - 07
     - routed
     - +0.089 ns
     - +0.003 ns
     - 3 gcell edges
     - 4
     - 0.99%
   * - 10
     - placed
     - +0.044 ns
     - (ideal clock)
     -
     -
     -
   * - 10
     - routed
     - +0.034 ns
     - +0.006 ns
     - 2 gcell edges
     - 0
     - 0.75%
   * - 19
     - routed, hold repaired to 20 ps
     - +0.067 ns
     - +0.011 ns
     - 2 gcell edges
     - 0
     - 0.75%
   * - 31
     - routed, 200 ps on the outputs
     - +0.068 ns
     - +0.008 ns
     - 4 gcell edges
     - 0
     - 0.75%
   * - 32
     - routed, port buffers fixed by their pins
     - +0.053 ns
     - +0.017 ns
     - 3 gcell edges
     - 0
     - 0.75%

Run 10's tree has 216 to 226 ps of latency and 10 ps of skew, 597 hold buffers were added, and the largest slew at a register clock pin is 37 ps at SS.
Run 19 repaired hold to 20 ps instead of 10 ps and added 1,071 hold buffers, with no other change.

Sign-off's own timing passed on the routed layouts (``signoff run signoff/ebp_frontend.toml --only slack,electrical,clocks`` for runs 10 and 19, ``--only timing,layout`` for run 32):

.. list-table::
   :header-rows: 1

   * - run
     - setup slack
     - hold slack
     - clock skew
     - clock slew (typical)
   * - 10
     - +0.046 ns
     - +0.007 ns
     - 17 ps
     - 26 ps
   * - 19
     - +0.066 ns
     - +0.012 ns
     - 20 ps
     - 26 ps
   * - 32
     - +0.060 ns
     - +0.017 ns
     - 18 ps
     - 26 ps

The IR drop is the flow's own analysis, fed at every M6 supply pin of the partition.
Between runs 07 and 10 the M5 straps went from 5.4 to 2.7 um (0.99% to 0.75%), and a 0.96 um gap between stacked macros removed the four spacing faults at their abutments (see the record on pin access).
The placed layout of run 32 is ``ebp_frontend_placed.png``.

Port buffers
------------

At the top, sign-off's electrical check failed on run 19's pin ``axi_araddr[4]`` and the top's port buffer behind it (0.367 ns at SS against 0.32 ns).
The stock flow puts a buffer on every port before global placement, and placement and the repairs after the tree then treat it like any other cell.
In run 19 the buffer of ``axi_araddr[4]`` (``output266``) stood 163 um from its pin, and the view gave the pin 40.8 fF of internal wire.

Run 31 added the 200 ps limit on the outputs and changed nothing else.
It met the limit, but with drivers far inside: the repair after the tree had replaced many port buffers by its own (``rebuffer*``), and 26 of the 312 outputs were driven from more than 20 um away, the farthest from 70.9 um (``sts_invalidating``)::

    70.9 sts_invalidating output351 BUFx12f_ASAP7_75t_R 48.5 262.4 49.5 192.5
    65.1 {axi_araddr[21]} rebuffer2665 BUFx4f_ASAP7_75t_L 7.1 0.0 21.8 50.5

Run 32 turns the flow's port buffering off (``DONT_BUFFER_PORTS``) and puts the buffers in before global placement (``flow/ebp_frontend/port_buffers.tcl``).
Each is a ``BUFx4f_ASAP7_75t_R`` on the free site nearest its pin, fixed there and marked dont_touch, so that neither the placer nor the repairs move, resize or remove it.
The repairs then buffer the wire between the logic and the port buffer inside the partition.
The hook placed 530 buffers, the farthest 23.0 um from its pin.
That one is ``idx_ready``, whose pin on the west edge lies over the column of data banks, so its buffer stands beside the column.
The only other output driven from more than 20 um is ``axi_arburst[0]``, a constant from a tie cell.

.. list-table::
   :header-rows: 1

   * - figure (view at SS)
     - run 19
     - run 32
   * - capacitance of ``axi_araddr[4]``
     - 40.8 fF
     - 0.13 fF
   * - largest output pin capacitance
     - 41.5 fF
     - 2.3 fF
   * - output pins over 5 fF
     - 65 of 312
     - 0
   * - largest input pin capacitance
     - 19.0 fF (``scan_in[2]``)
     - 5.8 fF (``core_clk``)
   * - input pins over 5 fF
     - 52 of 257
     - 5
   * - hold buffers
     - 1,071
     - 1,093

The views of run 32 were written with ``make pnr-ebp_frontend-abstract ABSTRACT_STAGE=final``, and the top's electrical check passes with them (top run 33 on).
``signoff run signoff/ebp_frontend.toml --only timing,layout -j 4`` on run 32 passed every check that it ran (placement, grid, parasitics, electrical, slack, corners, routing, macros, power, ir, exceptions, clocks, constrained and sdc), with 0.89% of static drop over the 49 M6 supply pin shapes and a port skew of 11 ps.
The drc, lvs and the groups other than timing and layout were not run on this layout.
