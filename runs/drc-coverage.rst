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

Layouts read: release 1.1, layout runs 45 (slice), 46 (front-end) and 51 (top), built by ``make signoff`` at ``85bb15a`` (GDS sha256 ``63cae3a575a1…``, ``7c16df24f887…`` and ``0f242571f2c8…``; every run below read the same files, which ``scripts/drc_windows.py`` checks).
Every seed run was ``signoff run signoff/LEVEL.toml --only drc --seed N -j J --out FOLDER`` in that build.
Slice and front-end seeds were chosen by probe as for 1.0 (seeds 1 to 96 of the slice and 1 to 96 of the front-end probed at ``-j 1`` and stopped once their windows were written), each time the seed adding most undrawn windows; the top's seeds 1 and 2 were not probed, since a top run takes 16 minutes before it writes its windows.
The windows each run drew, the union, the windows never drawn and the markers by rule are in runs/drc-windows-1.1/ (the script's output, generated).
Its run folders were later rewritten relative to the checkout, with ``DRC/`` standing for the folder outside the checkout that held the seed runs.
No run found a judged marker: drc passed with ``drc_violations`` 0 in every run; all markers lie in the stock rules listed above.

.. list-table:: ebp_slice (196 windows), in the order the runs finished
   :header-rows: 1

   * - run
     - -j
     - wall s
     - new windows
     - union
     - markers
   * - sign-off run of ``make signoff`` (default seed)
     - 
     - 
     - 40
     - 40
     - 0 judged, 24,796 stock
   * - seed 4
     - 3
     - not timed
     - 25
     - 65
     - 0 judged, 22,136 stock
   * - seed 14
     - 1
     - 3,438
     - 22
     - 87
     - 0 judged, 23,159 stock
   * - seed 49
     - 1
     - 3,416
     - 12
     - 99
     - 0 judged, 22,622 stock
   * - seed 16
     - 1
     - 2,766
     - 9
     - 108
     - 0 judged, 22,798 stock
   * - seed 41
     - 1
     - 3,266
     - 8
     - 116
     - 0 judged, 22,460 stock
   * - seed 19
     - 1
     - 3,106
     - 6
     - 122
     - 0 judged, 22,375 stock
   * - seed 32
     - 1
     - 3,219
     - 4
     - 126
     - 0 judged, 23,121 stock
   * - seed 31
     - 1
     - 3,054
     - 2
     - 128
     - 0 judged, 22,639 stock
   * - seed 2
     - 1
     - 2,968
     - 2
     - 130
     - 0 judged, 24,365 stock
   * - seed 26
     - 1
     - 2,937
     - 2
     - 132
     - 0 judged, 23,122 stock
   * - seed 54
     - 1
     - 2,868
     - 3
     - 135
     - 0 judged, 22,429 stock
   * - seed 59
     - 1
     - 2,995
     - 2
     - 137
     - 0 judged, 22,163 stock
   * - seed 5
     - 1
     - 3,044
     - 2
     - 139
     - 0 judged, 23,763 stock
   * - seed 40
     - 1
     - 2,785
     - 2
     - 141
     - 0 judged, 24,704 stock
   * - seed 13
     - 1
     - 2,521
     - 2
     - 143
     - 0 judged, 22,993 stock
   * - seed 3
     - 1
     - 2,817
     - 1
     - 144
     - 0 judged, 24,417 stock
   * - seed 10
     - 1
     - 2,867
     - 1
     - 145
     - 0 judged, 24,006 stock
   * - seed 96
     - 1
     - 2,595
     - 3
     - 148
     - 0 judged, 21,867 stock
   * - seed 63
     - 1
     - 2,612
     - 2
     - 150
     - 0 judged, 22,639 stock
   * - seed 62
     - 1
     - 2,765
     - 2
     - 152
     - 0 judged, 23,402 stock

Slice, drawn 152 of 196.
Of the 44 never drawn, 34 lie at least half under the codebook SRAMs and bank register files (4 of them 90% or more), 6 partly, and 4 (die-edge windows 7,0 12,0 13,0 13,1) under none.

.. list-table:: ebp_frontend (189 windows), in the order the runs finished
   :header-rows: 1

   * - run
     - -j
     - wall s
     - new windows
     - union
     - markers
   * - sign-off run of ``make signoff`` (default seed)
     - 
     - 
     - 38
     - 38
     - 0 judged, 23,342 stock
   * - seed 2
     - 2
     - not timed
     - 24
     - 62
     - 0 judged, 23,012 stock
   * - seed 23
     - 1
     - 2,722
     - 16
     - 78
     - 0 judged, 24,122 stock
   * - seed 40
     - 1
     - 2,229
     - 11
     - 89
     - 0 judged, 21,626 stock
   * - seed 22
     - 1
     - 2,430
     - 6
     - 95
     - 0 judged, 22,610 stock
   * - seed 10
     - 1
     - 2,722
     - 8
     - 103
     - 0 judged, 23,835 stock
   * - seed 1
     - 1
     - 2,641
     - 5
     - 108
     - 0 judged, 24,053 stock
   * - seed 39
     - 1
     - 2,338
     - 6
     - 114
     - 0 judged, 23,908 stock
   * - seed 43
     - 1
     - 2,463
     - 6
     - 120
     - 0 judged, 23,602 stock
   * - seed 25
     - 1
     - 2,632
     - 4
     - 124
     - 0 judged, 25,283 stock
   * - seed 57
     - 1
     - 2,333
     - 3
     - 127
     - 0 judged, 23,929 stock
   * - seed 38
     - 1
     - 2,364
     - 4
     - 131
     - 0 judged, 24,613 stock
   * - seed 41
     - 1
     - 2,133
     - 4
     - 135
     - 0 judged, 23,534 stock
   * - seed 32
     - 1
     - 2,404
     - 3
     - 138
     - 0 judged, 23,303 stock
   * - seed 42
     - 1
     - 2,436
     - 3
     - 141
     - 0 judged, 24,036 stock
   * - seed 60
     - 1
     - 2,080
     - 4
     - 145
     - 0 judged, 23,151 stock
   * - seed 50
     - 1
     - 2,146
     - 2
     - 147
     - 0 judged, 24,731 stock
   * - seed 33
     - 1
     - 2,254
     - 2
     - 149
     - 0 judged, 23,595 stock
   * - seed 3
     - 1
     - 2,235
     - 2
     - 151
     - 0 judged, 24,588 stock
   * - seed 7
     - 1
     - 2,412
     - 1
     - 152
     - 0 judged, 26,058 stock
   * - seed 13
     - 1
     - 2,205
     - 1
     - 153
     - 0 judged, 25,598 stock
   * - seed 64
     - 1
     - 2,231
     - 3
     - 156
     - 0 judged, 25,454 stock
   * - seed 89
     - 1
     - 2,245
     - 4
     - 160
     - 0 judged, 24,784 stock

Front-end, drawn 160 of 189.
Of the 29 never drawn, 19 lie at least half under the SRAMs (column 0 over the data SRAMs, 89%), 3 partly, and 7 (upper rows 20 to 24, little logic) under none.

Top (1,230 windows): the release run's draw (the same 246 windows as the make run's) and seeds 1 and 2 (``-j 4``, 7,133 s and 7,081 s) drew 467 windows.
Of the 398 wanted windows (those that hold the top's own area or a partition's edge: channels, the cross, the east strip, the monitor corner and each partition's outline ring), 223 were drawn (150 by the release draw, 42 and 31 more by the seeds).
Of the 175 never drawn, 135 hold no logic cell of the top (only fill, taps, decaps and the grid), 35 hold 1 to 9 and 5 hold 10 or more (12,15; 37,16; 8,18; 40,18; 8,24); most are the bottom row, columns 7 and 8 (channel by the front-end), 37 to 40 (east strip) and the top row.
Each partition's interior was drawn in 45 to 54 windows of the top's grid (at least one was asked).
A third top seed was stopped after its first 46 windows for machine time, and is not counted.

After these draws, 44 slice windows, 29 front-end windows and 175 wanted top windows were never drawn; every further seed added one to three windows, most over SRAMs, and a top seed costs about four core-hours.

Release 1.1: the windows that no seed draws
-------------------------------------------

The sign-off's draw is weighted by the signal wiring in a window, and seeds 1 to 96 of the slice and of the front-end left the same windows undrawn: windows under the SRAMs and register files, and windows that hold only fill, taps and the grid, are practically never drawn, so no choice of seeds draws every window.
That is listed in signoff/pending as a 'tool:' row (``drc-windows``; release 1.1 wrote it ``ebp_*:drc-windows``, see below), and the smallest own check stands in for those windows only: ``make drc-undrawn`` runs ``scripts/drc_undrawn.py``, which clips each window named in the level's window record above (``never drawn`` at a partition, ``wanted, never drawn`` at the top) from the level's final GDS with 1 um of context, the hierarchy kept, and runs the kit's KLayout deck (the flow's ``asap7.lydrc``, unchanged) on the clips, four windows a run.
A marker counts for a window when it touches the window itself; those in the 1 um margin come from the clip's cut edges and count for no window.
The deck's counts of via-array markers differed by under 1% between two runs on the same clips; its verdicts did not.
The check fails on any marker in a window whose rule is not one that the sign-off's own runs of the level reported as stock (the ``(stock, not judged)`` rules of the level's window record), and on anything it cannot run or read.
Its test (``tests/test_drc_undrawn.py``, in ``make test``) was seen to fail on two M2 wires 5 nm apart, and twice more on faults that its first full runs met: a rule that the deck names only in its description (M1.S.2, which the top's first run judged as 41 markers of an unnamed rule), and a relative report path.

One rule is not judged by this check: ACTIVE.LUP.1, every device within 30 um of a tap, reaches further than the margin, so a clip cuts off the taps of its rows.
Its markers (2 in slice window 7,0; 2 each in top windows 38,1, 38,6 and 36,29) span the clip's full width, and the nearest tap cell to each marker's centre in the level's DEF lies 6.9 um (slice) and 9.3 to 9.7 um (top) away, outside the clip (the script's lines ``ACTIVE.LUP.1 in window ...``, from ``--def``).
The sign-off's drc check, which includes that a row cell is placed between taps, passed at every level.
The SRAMs and register files are black boxes with no layout in this kit (the lvs check's note), so a window over them holds the wiring, grid and fill over the macro and not its array.

The layouts were built again for this, since the build that held the release layouts was not kept: ``make route-ebp_slice route-ebp_frontend`` and then ``make route-ebp_top`` at commit ``58be621``, whose layout inputs are those of ``85bb15a``, with the flow pinned at 4 threads.
The GDS files carry the date they were written, so their sha256 differs from the release's; that they hold the same layouts was read from the sign-off command's figures on the rebuilt files, which equal those of runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - level
     - run on the rebuilt layout
     - figures equal to the release's
   * - ``ebp_slice``
     - ``signoff run signoff/ebp_slice.toml -j 4`` (its drc and lvs read the GDS while the top's make wrote it again, and stopped on an unreadable file), then ``--only drc,lvs -j 2``: both passed
     - setup +0.042867 ns, hold +0.008778 ns, wire length 246,576 um, power 107.64 mW; drc drew the release run's 40 windows with 24,796 stock markers
   * - ``ebp_frontend``
     - ``signoff run signoff/ebp_frontend.toml -j 4``: SIGNOFF PASS, 29 passed
     - setup +0.035168 ns, hold +0.015812 ns, wire length 215,010 um, power 79.076 mW; drc drew the release run's 38 windows with 23,342 stock markers
   * - ``ebp_top``
     - ``signoff run signoff/ebp_top.toml --only`` every check but bench, coverage, mutants, gatesim, drc and faults, ``-j 3``: 23 passed; levels and goals failed for want of the bench figures that the run left out
     - setup +0.030674 ns, hold +0.0119 ns, wire length 225,060 um, power 513.37 mW

``make drc-undrawn-LEVEL -o route-LEVEL`` then read those files (GDS sha256 ``1a10d67fc514…``, ``5373015c5d95…`` and ``83bedff134f2…``); its output is in runs/drc-undrawn-1.1/ (generated).

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - deck runs, -j, deck time
     - markers in the windows
     - verdict
   * - ``ebp_slice``
     - the 44 never drawn
     - 11, 3, 353 s
     - 0 of judged rules; stock M4.S.5 8, M5.S.5 26, V2.M3.AUX.2 2, V4.M5.AUX.2 1,054, V5.M6.AUX.2 39; ACTIVE.LUP.1 2 (not judged)
     - PASS
   * - ``ebp_frontend``
     - the 29 never drawn
     - 8, 2, 316 s
     - 0 of judged rules; stock M4.S.5 2, M5.S.5 4, V2.M3.AUX.2 394, V4.M5.AUX.2 2,306, V5.M6.AUX.2 19
     - PASS
   * - ``ebp_top``
     - the 175 wanted never drawn
     - 44, 9, 4,815 s
     - 0 of judged rules; stock rules of the kit's cells (LIG.*, M1.S.2, V0.S.1), M4.S.3/.5, M5.S.5 and the grid's via arrays V2 to V7 (18,555 in all); ACTIVE.LUP.1 6 (not judged)
     - PASS

With these, every window of the slice (152 drawn by the sign-off, 44 by this check) and of the front-end (160 and 29), and every wanted window of the top (223 and 175), has been through the kit's deck with no marker of a judged rule; each partition's interior was drawn by the top's own runs in 45 to 54 windows.
Left open: ACTIVE.LUP.1 is not judged in the 248 windows of this check, and 588 of the top's 832 windows over the partitions' interiors, which its draws missed, were not run, as they hold the partitions' own layouts, which their own levels cover.

The key of the pending row
--------------------------

Release 1.1 entered the row as ``ebp_*:drc-windows``.
That has the form NAME:CHECK of a sign-off check, and the sign-off command has no check called ``drc-windows``, while its specification keeps rows of any other key as the project's own (Open items, in the command's overview).
The command's own ``drc`` check passes at every level, so no failing check is waived by this row: it records that an own check stands in for windows that the command's draw does not reach.
Release 1.2 therefore keys it ``drc-windows``, with no colon, and keeps its reason, which starts with 'tool:'.
The release 1.2 runs read signoff/pending as committed (runs/release-1.2.rst).

Release 1.3: the undrawn windows on the release layouts
-------------------------------------------------------

``make drc-undrawn-LEVEL -o route-LEVEL`` ran on the release 1.3 layouts in the work build (layout runs 70, 66 and 73; GDS sha256 ``4bb53139a334…``, ``d1d825147933…`` and ``4dafb2ca81f7…``), with the same window records of release 1.1, since the dies and their grids of 10 um windows are those of release 1.1 (14 x 14, 7 x 27 and 41 x 30).
The clean build of the release laid out the same three levels again from the same inputs: its final DEFs equal these, and its GDS files differ only in the date they carry.
Its output is in runs/drc-undrawn-1.3/ (generated); ``make`` now reads the 1.3 records, and ``DRC_RECORDS=runs/drc-windows-1.1 DRC_STOCK_RECORDS=`` repeats this run.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - deck runs, -j, deck time
     - markers in the windows
     - verdict
   * - ``ebp_slice``
     - the 44 never drawn
     - 11, 3, 619 s summed
     - 0 of judged rules; stock LIG.LISD.S.7 16, LIG.S.4-5 7, M1.S.2 7, M4.S.5 19, M5.S.5 22, V0.S.1 4, V2.M3.AUX.2 3, V4.M5.AUX.2 1,058, V5.M6.AUX.2 154; ACTIVE.LUP.1 2 (not judged)
     - PASS
   * - ``ebp_frontend``
     - the 29 never drawn
     - 8, 3, 557 s summed
     - 0 of judged rules; stock LIG.S.4-5 2, M1.S.2 2, M4.S.5 2, M5.S.5 4, V0.S.1 1, V2.M3.AUX.2 394, V4.M5.AUX.2 2,302, V5.M6.AUX.2 20
     - PASS
   * - ``ebp_top``
     - the 175 wanted never drawn
     - 44, 4, 8,858 s summed over the runs
     - 0 of judged rules; stock rules of the kit's cells (LIG.*, M1.S.2, V0.S.1), M4.S.3 to .5, M5.S.5 and the grid's via arrays V2 to V8 (19,046 markers of stock rules in all); ACTIVE.LUP.1 6 (not judged)
     - PASS

The ACTIVE.LUP.1 markers stand where they stood on the 1.1 layouts (slice window 7,0; top windows 38,1, 38,6 and 36,29), with the nearest tap cell 6.9 um (slice) and 9.3 to 9.7 um (top) from their centres, outside the clip.
Left open on the 1.3 layouts: the windows that release 1.1's further seeds drew and the release 1.3 sign-off's own draw did not were not run again, and ACTIVE.LUP.1 is not judged in the 248 windows of this check.

Release 1.3: every window the release draws missed
--------------------------------------------------

The section above left unchecked the windows that only release 1.1's further seeds drew.
This run replaces the 1.1 window records by records of the release 1.3 sign-off's own drc draws, so that the kit's deck reaches every window of a partition and every wanted window of the top on the signed-off layouts.
``make drc-record`` wrote runs/drc-windows-1.3/ (generated) from the drc folders of the clean release build of ``0990716``.
The sign-off (1.6d) drew 40 of the slice's 196 windows, 38 of the front-end's 189 and 246 of the top's 1,230, of which 149 of the 398 wanted ones; it still notes that ``--seed`` draws others, so the 'tool:' row stands.

``scripts/drc_undrawn.py`` then ran on the clean build's own GDS files (sha256 ``e9fa4d5c152e…``, ``68ef22d226fd…`` and ``207988295e65…``), on the windows named ``never drawn`` (partitions) and ``wanted, never drawn`` (top) in those records, as ``make drc-undrawn`` runs it, from a folder whose build/ and runs/ were the clean build and this checkout's runs/.
Its output is in runs/drc-undrawn-1.3-all/ (generated).

A first run took its stock rules from the 1.3 records alone and failed at the slice: ``FAIL: 156 windows, 33 markers of judged rules``, all GATE.S.1, in windows 6,5 and 4,10.
The markers stand where kit cells abut, an AO332x1 beside a DECAPx6 and a FILLERxp5 at (62.9, 48.3) and (63.9, 48.3) um, and an INVx3 beside a FILLERxp5 and another INVx3 at (44.7, 97.7) um.
GATE.S.1 is a rule that the sign-off counts as stock; its seed runs of release 1.1 reported it at this level, and window 6,5 held it on the 1.0 layout as well (Results, above), but the single release 1.3 draw of the slice met no such abutment.
The script therefore takes ``--stock-record``, the stock rules of further records of the same level and grid, and ``make drc-undrawn`` gives it the 1.1 records; GATE.S.1 is the only rule added at the slice and at the front-end, and none at the top.
Its test was seen to fail on a record whose draw never met a stock rule that the clip holds.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - deck runs, -j, deck time
     - markers in the windows
     - verdict
   * - ``ebp_slice``
     - the 156 that the release draw missed
     - 39, 4, 9,303 s summed
     - 0 of judged rules; stock GATE.S.1 33 (windows 6,5 and 4,10), LIG.LISD.S.7 132, LIG.S.4-5 2,237, M1.S.2 2,155, M4.S.3 to .5 1,379, M5.S.5 362, V0.S.1 45 and the grid's via arrays V2, V4 and V5 (18,896); ACTIVE.LUP.1 6 (not judged)
     - PASS
   * - ``ebp_frontend``
     - the 151 that the release draw missed
     - 38, 3, 5,777 s summed
     - 0 of judged rules; stock LIG.LISD.S.7 152, LIG.S.4-5 940, M1.S.2 948, M4.S.3 to .5 759, M5.S.5 264, V0.S.1 46 and the via arrays V2, V4 and V5 (9,444)
     - PASS
   * - ``ebp_top``
     - the 249 wanted that the release draw missed
     - 63, 7, 12,538 s summed
     - 0 of judged rules; stock LIG.LISD.S.7 96, LIG.S.4-5 84, M1.S.2 81, M4.S.3 to .5 183, M5.S.5 36, V0.S.1 28 and the via arrays V2 to V8 (27,535); ACTIVE.LUP.1 10 (not judged)
     - PASS

With the release draws, every window of the slice (40 and 156) and of the front-end (38 and 151), and every wanted window of the top (149 and 249), has been through the kit's deck on the signed-off GDS with no marker of a judged rule.
The ACTIVE.LUP.1 markers lie where a clip cuts off the taps of its rows: the nearest tap cell to each marker's centre in the level's DEF is 10.9 to 11.7 um away at the slice (windows 7,6, 8,6 and 10,8) and 9.4 to 9.6 um at the top (window 38,19); the two top markers that span windows 26,0 to 34,0 of one clip have their centres between the clipped windows, 2.1 to 2.3 um from a tap.
The sign-off's drc check, which includes that a row cell is placed between taps, passed at every level.
Left open: ACTIVE.LUP.1 is not judged in these 556 windows, and the top's 832 windows over its partitions' interiors, of which its draw reached 97, hold the partitions' own layouts, which their own levels cover.
