Release 1.1 layouts: spare cells and the open layout findings
=============================================================

Release 1.1 lays every level out again with spare cells in its base layers (chapter Integration, Spare cells) and closes the layout findings LR-05 and LR-07 and two questions left by release 1.0: the fall of the top's setup slack and the slice's thin hold margin.
The RTL and the port budgets are those of release 1.0.
Layout runs 45 and 46 are the slice and the front-end, and runs 47 to 51 the top; run 51 and the partitions of runs 45 and 46 are the layouts that ``make signoff`` built from a clean checkout at ``85bb15a`` (their DEFs equal those of the runs listed here).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - flow setup, hold (ns)
     - result
   * - 45
     - slice
     - 40 clusters, ECO hold margin, pin-edge hook on clock pins
     - +0.037, +0.009
     - 0 router violations, spare check PASS (12.9 um)
   * - 46
     - front-end
     - 22 clusters, pin-edge hook on clock pins
     - +0.027, +0.017
     - 0 router violations, spare check PASS (16.8 um)
   * - 47
     - top
     - 21 clusters
     - +0.001, +0.022
     - spare check FAIL, ``u_reset.port_open`` 80.3 um from a cluster
   * - 48
     - top
     - run 47 with the M7 grid of release 1.0's run 37 over the partitions
     - -0.007, +0.016
     - experiment, see the top's setup below
   * - 49
     - top
     - reset lane covered
     - +0.009, +0.016
     - spare check PASS (19.7 um)
   * - 50
     - top
     - spare flip-flops on the site's clock, one cluster for station and codebook write
     - +0.003, +0.016
     - a last M7 strap still beyond the pins of every partition
   * - 51
     - top
     - partition straps counted in pairs
     - -0.005, +0.009
     - spare check PASS (21.5 um), every M7 strap over the pins

The flow's setup figure at the top is that of the slices' ``scan_out`` paths to the top's ports, which the flow times about 40 ps harder than sign-off (run 47: +0.001 ns in the flow, +0.044 ns in sign-off's timing of the same path).

Spare cells
-----------

The placement hook of every level (``flow/spares.tcl``) takes its sites at registers, first for each named group, then to cover every register within 20 um, then where registers are farthest from a cluster.
Run 47 left ``u_reset.port_open`` 80.3 um from a cluster, because the hook covered only the registers more than 3.5 um from a macro, and at the top the reset and register-block logic stands in the 8 um lane between the die's edge and the front-end.
Runs 49 to 51 name the reset synchronizers and the port gate as lanes, and with lanes every register of the level is covered.
The independent reading of the spare cells (chapter Design review, Review of the spare cells) found this and six smaller points, which runs 50 and 51 and the spare check answer as listed there.

The top's setup
---------------

Release 1.0's top signed off at +0.023 ns against +0.041 ns in run 36.
Its worst path, and that of the first 1.1 top (run 47, +0.043 ns in sign-off's timing), runs from ``scan_in[16]`` to ``u_slice_3/scan_in[0]``.
The port's input delay counts from the clock arrival at the top's register nearest the mean arrival, and the path is captured at the slice's clock pin.

.. list-table::
   :header-rows: 1

   * - sign-off timing, func, SS
     - release 1.0 (run 44)
     - run 47
   * - clock at the reference register
     - 0.538 ns
     - 0.495 ns
   * - clock at ``u_slice_3/core_clk``, less the period
     - 0.226 ns
     - 0.203 ns
   * - port to the slice's pin, wires and buffers
     - 0.275 ns
     - 0.279 ns
   * - slack
     - +0.023 ns
     - +0.043 ns

The wires and buffers from the port to the slice take the same time in both, so the denser M7 over the partitions does not cost this path.
About 18 of the 20 ps come from the tree: in run 44 the register at the mean arrival was clocked 311 ps after the slice's pin, and in run 47 293 ps.
Run 48 took run 47's inputs with the release 1.0 run 37 M7 grid over the partitions (0.544 um straps every 10.8 um), and sign-off's timing alone (``--only timing``) was run on runs 47, 48 and 51.

.. list-table::
   :header-rows: 1

   * - func, SS
     - run 47 (dense M7)
     - run 48 (M7 every 10.8 um)
     - run 51 (release 1.1)
   * - input paths, worst
     - +0.043 ns, ``scan_in[16]`` to ``u_slice_3``
     - +0.027 ns, ``scan_in[19]`` to ``u_slice_3``
     - +0.053 ns, ``scan_in[16]`` to ``u_slice_3``
   * - output paths, worst
     - +0.044 ns, ``u_slice_1/scan_out[0]`` to ``scan_out[8]``
     - +0.032 ns, ``u_slice_3/scan_out[0]`` to ``scan_out[16]``
     - +0.031 ns, ``u_slice_1/scan_out[0]`` to ``scan_out[8]``

The sparse grid did not give the slack back: run 48 read 16 ps less than run 47 on the same netlists, placement inputs and partitions, which is the size of the spread that the tree and the repairs give from one run to the next.
The denser M7 is kept.
In release 1.1 the worst setup path is the output path from ``u_slice_1``'s ``scan_out[0]``, whose clock-to-output in the slice's view grew from 414 to 446 ps (slow view, smallest load) with the spares, and which the slice's own budget of 450 ps still covers.

The slice's hold
----------------

Release 1.0's slice kept +0.0023 ns of hold at FF in sign-off against +0.0036 ns in the flow's own extraction after routing.
The path runs from ``cbw_sub[0]``, with no minimum outside delay, through the port buffer into ``cbw_sub_q[0]``, and is captured by a leaf of the tree 22 ps later than the reference register.
The flow repaired hold to 10 ps at the tree on placement estimates, and the ECO after routing repaired only negative slack, so nothing acted on the path once routed wires had taken 6.4 ps of the margin.
The ECO now treats hold below 5 ps in its own extraction as failing (``ECO_HOLD_MARGIN``): the 1.3 ps by which sign-off read below the flow, and about 3 ps kept beyond it.
In run 45 the routed slice reads +0.009 ns in the flow's extraction, so the ECO had nothing to repair, and sign-off reads the figure given below.

The top's grid over the partitions (LR-05)
------------------------------------------

The M7 straps over each partition start from the span that its M6 supply pins share in every orientation (1.080 to 68.040 um in the front-end, 1.080 to 133.704 um in the slice), centred on it, and as many pairs as fit are drawn.
The grid's strap count is given in pairs, which run 50 did not know, so each partition kept one strap beyond its pins there.
In run 51 the front-end has 50 straps from 1.485 to 67.635 um and every slice 98 from 1.917 to 132.867 um, all over the pins, read from the top's DEF.

SRAM pin-edge vias (LR-07)
--------------------------

The hook now clears supply vias beside every SRAM pin that is not a supply, and reports what stays within 0.1 um on the pin's layer.
It removed 144 vias in the slice (143 in release 1.0) and 472 in the front-end (470), and reports none left in either.

Release runs
------------

Release 1.1 is the layouts that ``make signoff`` built from a clean checkout at commit ``85bb15a``, with spare cells at every level: the slice of layout run 45, the front-end of run 46 and the top of run 51, with the views in build/views.
The release runs of the sign-off command (version 1.6d) then read those layouts in the same build/, each into a folder of its own.
The commits after ``85bb15a`` change records, documents, own checks and CI, and no input of a layout.
Of the sign-off runs' inputs only signoff/pending changed, by one row whose key (``ebp_*:drc-windows``) names no check of the sign-off command; release 1.2 renamed it ``drc-windows`` (runs/drc-coverage.rst, The key of the pending row).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - ``make signoff``, clean checkout, empty build/
     - ``85bb15a``
     - ``make -j3 signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=6``
     - SIGNOFF PASS at ``ebp_slice`` (28 passed), ``ebp_frontend`` (28 passed) and ``ebp_top`` (29 passed); views 30 items, own layout checks 10 of 10 (the spare check among them), flat timing of every session passing
   * - release, slice
     - ``85bb15a``
     - ``signoff run signoff/ebp_slice.toml --release -j 4 --out build/signoff/ebp_slice.release``
     - SIGNOFF PASS, 29 passed (runs/signoff-ebp_slice.txt)
   * - release, front-end
     - ``85bb15a``
     - ``signoff run signoff/ebp_frontend.toml --release -j 4 --out build/signoff/ebp_frontend.release``
     - SIGNOFF PASS, 29 passed (runs/signoff-ebp_frontend.txt)
   * - release, top
     - ``85bb15a``
     - ``signoff run signoff/ebp_top.toml --release -j 11 --out build/signoff/ebp_top.release``
     - SIGNOFF PASS, 30 passed, ``levels`` among them (runs/signoff-ebp_top.txt); run again to its end after a first run at 13 cores was stopped in its drc
   * - CI, fresh clone, empty HOME
     - ``118f6ec``
     - ``bash .ci/run``, pinned to 4 cores beside the top's release run at 13 cores
     - 12 passed, 0 failed, in 22 minutes, over the 20-minute bar on the shared machine (9 minutes unloaded at release 1.0)
   * - CI of the repository
     - ``653f107``
     - ``.ci/run`` as the CI service runs it
     - passed, in 1,095 s (18 minutes)
   * - CI, fresh clone, empty HOME, after the DRC of the undrawn windows
     - ``b292fe3``
     - ``HOME= bash .ci/run`` on an otherwise idle machine
     - 12 passed, 0 failed, in 810 s (13.5 minutes)

The release runs gave the same setup and hold slack and power as ``make signoff`` (runs/signoff.csv).
The spare cells, their count, places and tie scheme are in the chapter Integration, Spare cells, and the layout runs are listed at the head of this record.
