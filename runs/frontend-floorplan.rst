Front-end floorplan
===================

Runs 03, 07, 10 and 19 (``make pnr-ebp_frontend-place``, then ``pnr-ebp_frontend-route``) with ``constraints/ebp_frontend.sdc``.
Run 03 took a netlist synthesized before the RTL was released, the later runs the released one.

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

Run 10's tree has 216 to 226 ps of latency and 10 ps of skew, 597 hold buffers were added, and the largest slew at a register clock pin is 37 ps at SS.
Run 19 repaired hold to 20 ps instead of 10 ps and added 1,071 hold buffers, with no other change.

Sign-off's own timing (``signoff run signoff/ebp_frontend.toml --only slack,electrical,clocks``) passed on both routed layouts:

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
The IR drop is the flow's own analysis, fed at every M6 supply pin of the partition.
Between runs 07 and 10 the M5 straps went from 5.4 to 2.7 um (0.99% to 0.75%), and a 0.96 um gap between stacked macros removed the four spacing faults at their abutments (see the record on pin access).
The placed layout of run 19 is ``ebp_frontend_placed.png``.
