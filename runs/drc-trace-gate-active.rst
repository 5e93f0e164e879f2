Slice DRC: the GATE.ACTIVE.S.4 marker in window 10,3
=====================================================

The own check of the release 1.4 slice's undrawn windows (runs/drc-undrawn-1.4) failed on one marker of GATE.ACTIVE.S.4 at (101.856, 36.207) to (101.861, 36.288) um in window 10,3.
The marker comes from the layout of the kit's ``AO211x2`` cell alone.
It is not made by the cell's abutment with the filler beside it, and no placement can avoid it while the cell is used.

Layout read: the slice's ``6_final.gds`` and ``6_final.odb.def`` of the current build (``6_final.def`` sha256 ``362cc91195db``).
The GDS file's sha256 is ``188c4970669e``, not the ``af3afbdd3f63`` of the 1.4 record, and the two files were not compared, but the marker comes back at exactly the same coordinates.

The rule
--------

The kit's deck gives GATE.ACTIVE.S.4 as "Min. horizontal spacing between ACTIVE and GATE (not cut by GCUT and not interacting with ACTIVE) : 9nm" and checks it as follows:

::

    gatenogcut.separation(active, 9.nm, projection).polygons.without_area(0).not_interacting(gate & active)

The exclusion is tested on the gap between the two edges, not on the gate shape.
A gate that crosses ACTIVE on one side of the row and ends 5 nm short of ACTIVE on the other side is therefore flagged at that end.
The ASAP7 design rule manual is not on this machine, so whether the manual means the gate shape or the gate segment beside the diffusion was not checked.

Cause
-----

The slice places ``_45981_`` (``AO211x2_ASAP7_75t_SL``) at (101.088, 36.180) um, orientation FN, in an N row.
Its neighbours are a ``DECAPx2_ASAP7_75t_R`` on the left and ``FILLER_130_1868`` (``FILLER_ASAP7_75t_SL``, N) abutted at x = 101.952 um on the right.
Synthesis mapped the cell as ``AO211x2_ASAP7_75t_L``, and the placement's repair moved it to the SL library.

The deck places the marker in the cell ``AO211x2_ASAP7_75t_SL`` at (0.091, 0.027) to (0.096, 0.108) um in the cell's own coordinates.
These are the shapes on either side of it:

.. list-table::
   :header-rows: 1

   * - layer
     - cell
     - shape in the cell (um)
     - in the slice, FN at 101.088 (um)
   * - GATE (7/0)
     - ``AO211x2_ASAP7_75t_SL``
     - (0.071, -0.005) to (0.091, 0.2755), GCUT only at the row edges
     - x 101.861 to 101.881
   * - ACTIVE (11/0)
     - ``AO211x2_ASAP7_75t_SL``
     - (0.096, 0.027) to (0.224, 0.108), the lower diffusion
     - x 101.728 to 101.856
   * - ACTIVE (11/0)
     - ``AO211x2_ASAP7_75t_SL``
     - (0.046, 0.162) to (0.386, 0.243), the upper diffusion, crossed by the same gate
     - x 101.566 to 101.906

The gap between that gate and the lower diffusion is 5 nm.
Every other diffusion edge of the cell lies 9 nm from its nearest gate (0.046 to 0.037, 0.224 to 0.233, and so on).
The marker lies 91 nm inside the AO211x2 outline, and the nearest shape of the filler is its gate at x = 101.969 um, so the filler plays no part.

Minimal layouts
---------------

The kit's cells were placed with ``klayout.db`` from ``asap7sc7p5t_28_SL_220121a.gds`` on a row at y = 0.54 um and a 0.054 um site grid, and the deck was run on each layout.

.. list-table::
   :header-rows: 1

   * - layout
     - GATE.ACTIVE.S.4 markers
     - where
   * - clip of the slice, 4 x 4 um around the marker
     - 1
     - ``AO211x2_ASAP7_75t_SL`` (0.091, 0.027) to (0.096, 0.108)
   * - AO211x2 FN with the filler N abutted on its right, as in the slice
     - 1
     - the same
   * - AO211x2 FN alone
     - 1
     - the same
   * - AO211x2 N alone
     - 1
     - the same
   * - filler N with AO211x2 N abutted on its right
     - 1
     - the same
   * - filler N alone
     - 0
     -
   * - every cell of the SL library, each alone (212 cells)
     - 1
     - ``AO211x2_ASAP7_75t_SL`` only
   * - every cell of the R library, each alone (212 cells)
     - 1
     - ``AO211x2_ASAP7_75t_R`` only
   * - every cell of the L library, each alone (212 cells)
     - 1
     - ``AO211x2_ASAP7_75t_L`` only

The AO211x2 cell of every threshold flavour carries the marker in any orientation and with any neighbour.
No other cell of the three libraries does.

Occurrence
----------

The slice DEF places exactly one AO211x2 of any flavour, ``_45981_``, and the front-end and top DEFs place none.
The top's GDS contains that one cell four times, once inside each slice instance, and those lie in the slices' interiors, which the own check of the top leaves to the slice's.
Window 10,3 is not among the 40 windows that the release 1.4 sign-off drew (runs/drc-windows-1.4), so no drawn window of the 1.4 layouts held the cell.
No record under runs/drc-windows-1.1 or runs/drc-windows-1.4 names GATE.ACTIVE.S.4.
Whether the 1.1 to 1.3 layouts placed an AO211x2 was not checked, because their DEFs are no longer in the build.

Avoiding it
-----------

Placement padding cannot remove the marker, because it is inside the cell.
The flow can avoid it only by never using the cell, with ``AO211x2_ASAP7_75t_*`` added to the synthesis dont-use list and to the layout's ``DONT_USE_CELLS``, so that the placement's repair cannot bring it back.
Synthesis would then map the one AO211 function to other cells, for example ``AOI211x1`` (0.648 um wide) and an ``INVx1`` (0.162 um) in place of the 0.864 um ``AO211x2``, which costs no area.
The real cost is a new netlist and so a new layout of the slice and of the top, with their timing and sign-off run again.
The flow was not changed here.

Commands
--------

The deck ran with the same command line as in ``scripts/drc_undrawn.py``, pinned to three CPUs because the deck asks for eight threads:

::

    taskset -c 0-2 klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc \
      -rd in_gds=$PWD/CASE.gds -rd report_file=$PWD/CASE.lyrdb

The clip was cut with ``Layout.clip`` of the slice's top cell over the box (99.858, 34.25) to (103.858, 38.25) um and written with only the clipped cell, as the script cuts its windows.
A cell in orientation FN at DEF origin (x, y) was placed as ``DCellInstArray(cell, DCplxTrans(1, 180, True, x + width, y))``, with the width taken from the cell's boundary layer (100/0).
The library layouts placed every top cell of the kit's GDS at 8 um by 2.16 um spacing.
Markers were read back with ``klayout.rdb``, and the DEF counts come from the COMPONENTS section of each level's ``6_final.odb.def``.
Each deck run took 3 to 17 s.

Not checked
-----------

- The design rule manual's own wording of GATE.ACTIVE.S.4.
- Whether earlier releases' layouts placed an AO211x2.
- The SRAM library's cells, which no level uses.
- A netlist or layout without the AO211x2, and its timing.
