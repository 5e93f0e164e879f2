DRC window coverage of the release 1.0 layouts
==============================================

Layouts read: release 1.0, layout run 43 (``ebp_slice``) and layout run 42 (``ebp_frontend``), built by ``make signoff`` at commit ``b485ec2`` (GDS sha256 ``273a9e87bb27…`` for the slice and ``0fa458977b2e…`` for the front-end; every run below read the same file, which ``scripts/drc_windows.py`` checks).
The sign-off (1.6d) runs the kit's KLayout deck on a draw of 10 um windows only: 40 of the slice's 196 (14 x 14, pitch 9.627 x 9.643 um) and 38 of the front-end's 189 (7 x 27, pitch 9.874 x 9.720 um).
The draw is weighted by the signal wires in each window, so windows over the SRAMs and register files, with few wires, are seldom drawn.

Method
------

Every run was ``signoff run signoff/LEVEL.toml --only drc --seed N -j J --out DRC/LEVEL/seedN``, from a checkout whose build/ held those layouts, with DRC a folder outside the build.
Seeds were chosen by probe: a run at ``-j 1`` (``--out DRC/probe/LEVEL/seedN``) was stopped once its ``drc/window*.gds`` files were written, its windows were mapped, and the seed adding most undrawn windows was run in full.
Probed: slice seeds 1 to 36, front-end seeds 1 to 20; a full run drew exactly the windows of its probe (checked for slice seed 4 and front-end seed 2).

``scripts/drc_windows.py FOLDER...`` writes the record of this page.
It maps each window GDS by the bounding box of its single cuts (V1 to V9 shapes no larger than 0.1 um), which lie within the 0.6 um margin written around the window; the window is the grid cell whose margin holds that box.
The V1 box with the largest overlap is not enough: at a macro edge the V1 cuts lie only in the margin, and front-end release windows 31 and 35 would map to (2,14) and (5,15) instead of (1,14) and (4,15), the first a duplicate of window 5; and the grid's V5 arrays under M6 straps are larger than one cut and reach outside the margin.
It stops with an error on any window that maps to no single cell, two files on one cell, a missing or unfinished report, or marker counts that differ from the report's figures.

Results
-------

No run found a judged marker: drc passed with ``drc_violations`` 0 in every run.
All markers lie in the kit's stock rules, which the sign-off counts as ``drc_stock_markers`` and does not judge (``STOCK`` in the tool: the kit's cells and their abutment, GATE.S.1, LIG.*, M1.S.2, V0.S.1; M4/M5 spacing rules that the technology LEF does not give the router, M4.S.3 to .5, M5.S.5; the supply grid's via arrays, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2).
Their counts by rule and window are in the script's output (``DRC/LEVEL/record.txt``, not committed).
The stock rules seen beyond the release draws are GATE.S.1 (slice windows 5,10 and 6,5; front-end 5,11) and LIG.LISD.S.7 (slice 7,4; front-end 3,19, 1,0, 3,1 and 5,26): both are rules inside the kit's cells, found in windows whose rows hold the same cells as elsewhere; they were not read further, being stock.

Columns and rows count from the die's lower left corner (column = x).

.. list-table:: ebp_slice (196 windows)
   :header-rows: 1

   * - run
     - -j
     - wall s
     - s per window per core
     - new windows
     - union
     - markers
   * - release (default seed)
     -
     - 1,228
     -
     - 40
     - 40
     - 0 judged, 24,385 stock
   * - seed 4
     - 4
     - 675
     - 67
     - 25
     - 65
     - 0 judged, 22,157 stock
   * - seed 9
     - 3
     - 977
     - 73
     - 19
     - 84
     - 0 judged, 22,871 stock
   * - seed 19
     - 4
     - 894
     - 89
     - 17
     - 101
     - 0 judged, 22,183 stock
   * - seed 14
     - 3
     - 1,240
     - 93
     - 11
     - 112
     - 0 judged, 22,888 stock

Slice, drawn 112 of 196.
Never drawn (84): 0,0 1,0 2,0 3,0 4,0 5,0 7,0 9,0 11,0 12,0 13,0 0,1 1,1 2,1 4,1 12,1 13,1 0,2 1,2 2,2 3,2 4,2 5,2 6,2 0,3 1,3 2,3 3,3 10,3 0,4 1,4 2,4 3,4 0,5 1,5 2,5 4,5 5,5 0,6 1,6 2,6 3,6 4,6 5,6 0,7 1,7 2,7 3,7 4,7 5,7 6,7 7,7 13,7 0,8 1,8 2,8 3,8 4,8 0,9 1,9 2,9 3,9 0,10 1,10 2,10 3,10 0,11 1,11 2,11 3,11 4,11 5,11 13,11 0,12 1,12 2,12 5,12 0,13 1,13 2,13 3,13 5,13 6,13 13,13.
Most are columns 0 to 6, where the codebook SRAMs and bank register files cover 35 to 100% of each window (column 0 and rows 0 to 9 of columns 1 to 3 nearly all); the rest are die-edge windows.

.. list-table:: ebp_frontend (189 windows)
   :header-rows: 1

   * - run
     - -j
     - wall s
     - s per window per core
     - new windows
     - union
     - markers
   * - release (default seed)
     -
     - 746
     -
     - 38
     - 38
     - 0 judged, 23,409 stock
   * - seed 2
     - 4
     - 718
     - 76
     - 24
     - 62
     - 0 judged, 22,927 stock
   * - seed 1
     - 3
     - 945
     - 75
     - 13
     - 75
     - 0 judged, 24,090 stock
   * - seed 10
     - 4
     - 779
     - 82
     - 10
     - 85
     - 0 judged, 23,948 stock
   * - seed 8
     - 4
     - 625
     - 66
     - 9
     - 94
     - 0 judged, 23,162 stock

Front-end, drawn 94 of 189.
Never drawn (95): 0,0 4,0 6,0 0,1 2,1 5,1 6,1 0,2 1,2 3,2 4,2 0,3 1,3 2,3 4,3 5,3 0,4 3,4 4,4 6,4 0,5 1,5 5,5 6,5 0,6 4,6 5,6 1,7 4,7 6,7 0,8 1,8 4,8 0,9 1,9 4,9 5,9 0,10 0,11 1,11 0,12 4,12 0,13 4,13 0,14 4,14 0,15 0,16 4,16 0,17 1,17 4,17 0,18 1,18 3,18 4,18 0,19 1,19 4,19 6,19 0,20 4,20 5,20 6,20 0,21 3,21 4,21 5,21 6,21 0,22 1,22 2,22 4,22 5,22 6,22 0,23 1,23 3,23 4,23 5,23 6,23 0,24 2,24 3,24 4,24 5,24 6,24 0,25 1,25 2,25 4,25 5,25 0,26 1,26 6,26.
Columns 0 and 1 lie over the three data SRAMs (72 to 89% covered) and column 4 over the bank 3 SRAM and the tag SRAMs; the upper rows 21 to 26 hold little logic.

What was not drawn, and why
---------------------------

The undrawn windows are those the weighted draw seldom picks: each further seed added fewer (slice 25, 19, 17, 11; front-end 24, 13, 10, 9), and among 36 slice probes the best remaining seed adds 7 windows.
A full run costs 67 to 93 s of one core per window (about 50 to 60 core minutes a run); covering all windows this way needs many more seeds than the afternoon's 8-core budget allowed, so 84 slice and 95 front-end windows, mostly over macros, remain unchecked by the deck.
They were not checked by any other means.
A fifth slice draw, seed 16 (7 new windows), was stopped at 28 of its 40 windows to finish by the day's deadline; it has no report and is not counted.

Release 1.1
-----------

The 1.1 layouts (runs 45 and 46, from ``make signoff`` at ``85bb15a``) were drawn by their own sign-off runs and by one further seed each, the seed that had added most windows on release 1.0: ``--seed 4 -j 3`` for the slice and ``--seed 2 -j 2`` for the front-end, while the top's sign-off and the release runs took the rest of the machine.
``scripts/drc_windows.py`` read the make run's drc folder and the seed's folder of each level, which read the same GDS.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - windows drawn
     - judged markers
   * - ``ebp_slice``
     - default draw, seed 4
     - 65 of 196
     - 0
   * - ``ebp_frontend``
     - default draw, seed 2
     - 62 of 189
     - 0
   * - ``ebp_top``
     - default draw (the make run and the release run draw the same windows)
     - 246 of 1,230
     - 0

The 1.1 draws were not extended further, and the windows of the top that hold its own cells or a partition's outline were not listed against the top's draw, because the mapping of the top's 246 window files did not finish within an hour and was stopped.
So neither the partitions nor the top's channels, cross, east strip, monitor corner and outline rings have been checked window by window in 1.1, and this coverage stays open.
The 1.1 layouts differ from 1.0 by the spare clusters and by legalization around them; the M4 pin-edge geometry, the only judged fault found in any draw so far, is cleared by the same hook in both.
