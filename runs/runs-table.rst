Layout run table
================

runs/runs.csv holds one row for each layout run, with the stage that the run reached and its figures at that stage.
A figure is given only where the run's record gives it or, for the release 1.3 layouts, where the clean build of release 1.3 at ``0990716`` holds it, since that build laid out runs 70, 66 and 73 again from the same inputs.
A blank cell is one for which neither source gives a figure.

Columns
-------

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``setup_worst_slack_ns``, ``setup_tns_ns``, ``hold_worst_slack_ns``
     - worst setup slack, its total negative slack and worst hold slack at the stage reached, in ns; placed runs are timed with ideal clocks
   * - ``overflow_gcell_edges``
     - gcell edges that global routing left short of tracks
   * - ``router_violations``
     - violations that detailed routing left, before the ECO stage where the record gives both
   * - ``cell_area_um2``, ``utilization_pct``
     - for a partition, the standard cell area after placement and the utilization at the floorplan; for the top, its own cells at the stage reached without fill and tap cells, and the utilization with the partitions

Figures added
-------------

.. list-table::
   :header-rows: 1

   * - run
     - column
     - before
     - after
     - source
   * - 51
     - cell area
     - blank
     - 1815
     - runs/signoff.csv at ``118f6ec``, written by the clean ``make signoff`` at ``85bb15a`` that built run 51 (DRC window coverage of the release 1.0 layouts, section Release 1.1)
   * - 52
     - cell area
     - blank
     - 1815
     - the ``ebp_top_eco`` rows of runs/signoff.csv at ``116da7a``
   * - 66
     - overflow, cell area, utilization
     - blank
     - 0, 2720, 53.7
     - global routing log and placed figures of the clean build, and the floorplan check in the clean run (Release 1.3, Targets)
   * - 70
     - overflow, cell area, utilization
     - blank
     - 0, 4713, 52.0
     - as for run 66
   * - 73
     - overflow, cell area, utilization
     - blank
     - 0, 1799, 77.6
     - global routing log of the clean build and the figures of the top's release run (1,799.2 um2 and 77.63%)

Global routing of the release 1.3 layouts left no edge short of tracks at any level.
The slice ended with no edge over the adjusted capacity, the front-end with 14 and the top with 556, all with free tracks (the log lines are kept with the tools).
The front-end's placed cell area is 2,719.6 um2 and the slice's 4,713.0 um2 (``reports/.../placed_figures.txt``).
The top's cell area is the sum of its cell types in the final report less fill and taps, which equals the figure of its release run.

Cells left blank
----------------

.. list-table::
   :header-rows: 1

   * - runs
     - cells
     - reason
   * - 01 to 04, 11 to 13, 23 to 28
     - router violations
     - placed only, not routed
   * - 14, 17, 22
     - router violations
     - taken to global routing only
   * - 01, 02, 03
     - hold
     - placement with ideal clocks, for which the slice and front-end records give no hold figure
   * - 03
     - setup
     - the record gives only "met", as the figure was cut at 0
   * - 01, 04, 11 to 13, 23 to 27
     - overflow
     - no global route was run (run 01) or recorded; run 25's record gives the share of the die over capacity (23%), not an edge count
   * - 04, 11 to 14, 17, 22 to 24
     - cell area or utilization
     - the top's records give neither
   * - 05, 06
     - setup, TNS, hold, cell area, and overflow of run 06
     - the final report stopped on shorts (run 05) or gave no figure (run 06), and the pin access record gives no area
   * - 14
     - setup, TNS, hold
     - the record gives the global route's overflow only
   * - 15, 18, 20, 41, 59
     - setup, TNS, hold
     - the router left 33, 24, 30, 51 and 34 violations, and the records give no routed timing (run 15's +0.082 ns is its placement)
   * - 39, 40, 56, 58, 61, 62, and hold of 64
     - timing
     - the records describe these runs but give no slack
   * - 34 to 65, 67 to 69, 71, 72
     - overflow, cell area and utilization, where blank
     - the records give no figure, and only the layouts of runs 66, 70 and 73 are held in the clean build; runs/signoff.csv holds cell areas but no overflow or utilization
   * - 45, 46
     - cell area
     - runs/signoff.csv of release 1.1 gives the routed cell area (4,889.9 and 2,822.8 um2), not the placed area of the partition rows

Run 65 has the inputs of run 70, but its own figures were not recorded, so the figures of run 70 are not copied to it.

Limits of the table
-------------------

The columns do not hold one definition in every row, and the older rows were left as they stand.

- The setup and hold slack of runs 66, 67, 69 to 73 are those of the sign-off's slack check, and those of runs 38 to 44 are the flow's own (the ECO stage's report); the other rows do not say which. In the clean build the flow read +0.0409, +0.0058 and +0.0371 ns of setup for runs 70, 66 and 73, against +0.0500, +0.0271 and +0.0410 ns in the table.
- The top's runs 29 to 36 count the edges short of tracks (run 36 gives 173 of its 935 edges over the adjusted capacity). The partition records do not say which count their overflow is, and run 28's 6,131 edges do not appear in its record, which gives 1,546 edges over the adjusted capacity, all with free tracks.
- The top's cell areas before run 51 do not say whether they count tap cells.
- Run 41's 51 router violations are those before the ECO stage, which left 33.
