Own checks
==========

The checks that the sign-off command does not make were run by ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` on the clean build of commit ``33907b0`` (``make checks`` and ``make views`` are part of ``make signoff``), on the release 1.5 layouts that it built (slice run 95, front-end run 96, top run 100): 6 RTL checks and 13 layout checks passed, and none failed.
``scripts/run_checks.sh`` runs them, and each was seen to fail on its bad input in ``tests/cases`` (``python3 -m unittest tests/test_checks.py tests/test_flat_check.py tests/test_scan_order_check.py``).

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - hit to every slice's count read (at most 7 cycles)
     - ``scripts/rtl_check.py latency``
     - 6 cycles
   * - no control output unknown after the minimum resets
     - ``scripts/rtl_check.py reset_x``
     - 0 unknown samples
   * - every gated macro clock pulses exactly in the cycles its macro is selected, and a bin bank is read only for its drain or an update to it
     - ``scripts/rtl_check.py clock_gates``
     - 90 clocks, 4,288 edges on 4,288 selected cycles, none extra or missed; no unrequested bank read
   * - SLVT share (at most 28%)
     - ``scripts/vt_share.py`` on the synthesized netlists and the final DEFs
     - 0% in synthesis; slice 14.7%, front-end 5.5%, top 2.3% in the layouts
   * - scan shift through every chain
     - ``scripts/scan_check.py LEVEL`` on the final netlists
     - slice 4 chains of 1,158 flops, front-end 4 of 1,029 to 1,030, top 24 of 86 to 1,158, none failing
   * - chain ends within 20 um of their ports
     - ``scripts/scan_order_check.py`` on the final DEFs
     - farthest end flop 5.7 um (slice), 16.3 um (front-end) and 8.3 um (top's own chains); orders of 6,401, 6,013 and 6,114 um; 1,422, 410 and 2,561 hold buffers on shift paths
   * - flat timing across the levels, slice read once for each instance
     - ``scripts/flat_check.py --level ebp_top``
     - func SS setup +0.0201 ns, hold +0.0224 ns (SS) and +0.0097 ns (FF); shift SS setup +6.837 ns
   * - channel widths (at most 12 um)
     - ``scripts/check_floorplan.py`` on the placed top
     - 12.000 um front-end to slices, 11.976 um in both arms of the cross
   * - released views equal those the top was built and signed off on, four slice instances of one cell
     - ``scripts/check_views.py`` (``make views``)
     - 30 items pass
   * - spare clusters: content, tie scheme, at least 1% of the standard cells, every register within 25 um
     - ``scripts/spare_check.py`` on the final DEFs
     - slice 40 clusters, 400 gates (1.12%), 13.1 um; front-end 22, 220 (1.23%), 20.1 um; top 26, 260 (1.84%), 21.0 um
   * - per-port budget sheet generated from the flat timing, every port timed or accounted for
     - ``scripts/budget_sheet.py`` (``make flat-timing``)
     - 57 ports

The flat timing's +20.1 ps of setup meets the release's aim of at least +10 ps, and its worst path runs from the top's ``axi_arready`` port into the read address register slice.
The top's own chains carry 2,561 hold buffers on shift paths, against 1,202 in run 97, before the flow's output hold margin; the ECO stage of run 100 added 2,681 cells, and which of its buffers lie on shift paths was not traced.
The flat timing reads each level's SPEF of the corner from the views step; the kit's extraction rules hold one model, so the corners' SPEF hold the same values (chapter Integration), and they are not the parasitics that the sign-off command extracts itself.

The own DRC check of the windows that the sign-off's draws did not reach (``scripts/drc_undrawn.py``) ran after the release runs on the clean build's GDS, with the window records of the release's drc runs (runs/drc-windows-1.5): the slice's 156 and the front-end's 151 windows pass with no marker of a judged rule , and so do the top's 250 undrawn windows that hold its own area or a partition's edge (runs/drc-undrawn-1.5).
