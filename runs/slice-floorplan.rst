Slice floorplan and first placement
===================================

Runs 01, 02, 15, 16, 18, 20 and 21 (``make pnr-ebp_slice-place``, and ``pnr-ebp_slice-route`` from run 15 on).
Run 01 placed a stand-in netlist with the slice's ports and macros to bring up the scripts.
Run 02 placed a netlist synthesized before the RTL was released, and the later runs the released one, with the slice's own constraints (``constraints/ebp_slice.sdc``).

Outline
-------

The outline script (``flow/ebp_slice/outline.tcl``) sizes a square core from the synthesized area at the starting utilization of 52%, and keeps it at least as tall as the tallest macro column.
The core lies 1.08 um inside the die on every side, and the die is rounded up to 0.864 um (16 sites) in x and 1.08 um (4 rows) in y.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the synthesized netlist
     - 4,087.4 um2
   * - macros (8 x 8.36 x 33.6 and 4 x 16.72 x 42 um)
     - 5,056.1 um2
   * - core side, sqrt((4,087.4 + 5,056.1) / 0.52)
     - 132.6 um
   * - tallest column (42 + 42 + 33.6 um)
     - 117.6 um
   * - die
     - 134.784 x 135.000 um
   * - utilization at the floorplan
     - 51.9%

The plan's 127 um assumed about 3,330 um2 of cells.
The synthesized slice has 23% more, so the slice is 7.8 um wider and taller, and the top grows by twice that in each direction.

Macros and pins
---------------

The macros stand in four MY columns from the west edge of the core, so that every pin edge faces east.
From the west, two columns hold codebook, codebook and bin bank, and two hold three bin banks.
The banks of subspaces 0 to 2 fill the two inner columns, which are nearest the logic, and the banks of subspace 3 sit on top of the codebook columns.
Each column is followed by a 4 um pin channel, and the macro halo of 2 um leaves no rows in the channels.
Each column is spread over the height of the core, with gaps of 7.6 um in the codebook columns and 16.0 um in the bank columns (run 16 on).
A soft placement blockage covers the codebook columns, so that no cells go into the strip beside their narrow banks or into their gaps.
The logic starts 2 um east of the fourth column, at x = 65.3 um, and fills 68.5 x 132.8 um and the gaps of the bank columns.

Signal pins are on the north edge (M5) and the east edge (M4).
``core_clk`` is the first pin of the east edge at the north-east corner.
Inputs follow it on both edges.
All of ``res_data`` is on the east edge (run 15 on), and the north edge holds the codebook write and scan pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - worst setup slack (SS)
     - TNS
     - cell area after placement
     - global route overflow
   * - 01
     - stand-in
     - +0.032 ns (placer's estimate)
     - 0
     - 3,014 um2
     - not run
   * - 02
     - pre-release
     - +0.054 ns
     - 0
     - 4,613 um2
     - 35 gcell edges on M6
   * - 15
     - released, all results on the east edge
     - +0.082 ns
     - 0
     - 4,620 um2
     - 29 gcell edges
   * - 16
     - released, columns spread
     - +0.042 ns
     - 0
     - 4,620 um2
     - 2 gcell edges

The setup figures are at SS with ideal clocks, 5% derates, 10% on the SRAMs and 30 ps of uncertainty, with every flop swapped to SDFH and stitched into four chains (4 x 1,154 in run 02, 4 x 1,158 in the released netlist).
The worst path runs from ``u_recon.operand_count`` through a Booth partial product and the carry-save tree into a lane accumulator (810 ps of 864 ps).

A trial global route of run 02 overflowed on M6 over the two inner columns (the tightest area is at x = 62.7 to 65.0 um, the pin edge of the fourth column).
With the columns stacked, M6 is the only layer on which pins of the western columns cross the eastern ones, and over the fourth column it carries the pins of the three columns to its west.
The bin columns are already the inner ones, which puts the densest pins nearest the logic, so the order was kept.
Run 15 moved the upper result bits to the east edge for the top's sake (see the top's record) and left 33 router violations at the pin edge of the third column, with 29 overflowing edges.
Run 16 spread each column over the core's height, so that the pins of the western columns also escape east on M2 and M4 through the gaps.
The overflow fell to 2 edges and detailed routing closed with no violation.

Run 16 routed: worst setup slack +0.024 ns, worst hold slack +0.004 ns, no router violation, 0.46% static drop, a tree of 272 to 289 ps with 17 ps of skew and 51 ps of largest clock slew at SS, and 1,157 hold buffers.
Sign-off's own timing (``signoff run signoff/ebp_slice.toml --only slack,electrical,clocks``) passed on it with +0.033 ns of setup slack at SS, +0.002 ns of hold slack at FF, 15 ps of clock skew and 27 ps of clock slew at the typical corner.

The hold slack of 2 ps leaves nothing for flat timing of the top, where a partition's hold reads a few ps worse.
Runs 18 and 20 repaired hold to 20 and 15 ps instead of 10 ps.
The hold buffers (2,751 at 20 ps, most of them on the scan links between neighbouring flops) crowded the bank pins, and the router left 24 and 30 spacing faults at the pin edges of the inner columns.
The slice therefore keeps the 10 ps margin, and run 21 reproduced run 16 exactly; its views are the ones the top reads.
Hold in the top's flat timing is to be checked against this thin margin.

The placed layout of run 21 is ``ebp_slice_placed.png`` (drawn by ``scripts/layout_picture.py`` from the placed DEF): macros in grey with their pin edge in orange, flops in green, other cells in blue.
