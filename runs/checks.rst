Own checks
==========

The checks that the sign-off command does not make were run by ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` on the clean build of commit ``0a3e8fa`` (``make checks`` and ``make views`` are part of ``make signoff``), on the release 1.4 layouts that it built (slice run 90, front-end run 87, top run 91): 6 RTL checks and 13 layout checks passed, and none failed.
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
     - 0% in synthesis; slice 5.7%, front-end 4.4%, top 3.2% in the layouts
   * - scan shift through every chain
     - ``scripts/scan_check.py LEVEL`` on the final netlists
     - slice 4 chains of 1,158 flops, front-end 4 of 1,029 to 1,030, top 24 of 86 to 1,158, none failing
   * - chain ends within 20 um of their ports
     - ``scripts/scan_order_check.py`` on the final DEFs
     - farthest end flop 6.5 um (slice), 16.1 um (front-end) and 8.8 um (top's own chains); orders of 6,506, 5,813 and 6,351 um; 1,523, 399 and 1,300 hold buffers on shift paths
   * - flat timing across the levels, slice read once for each instance
     - ``scripts/flat_check.py --level ebp_top``
     - func SS setup +0.0143 ns, hold +0.0299 ns (SS) and +0.0097 ns (FF); shift SS setup +6.793 ns
   * - channel widths (at most 12 um)
     - ``scripts/check_floorplan.py`` on the placed top
     - 12.000 um front-end to slices, 11.976 um in both arms of the cross
   * - released views equal those the top was built and signed off on, four slice instances of one cell
     - ``scripts/check_views.py`` (``make views``)
     - 30 items pass
   * - spare clusters: content, tie scheme, at least 1% of the standard cells, every register within 25 um
     - ``scripts/spare_check.py`` on the final DEFs
     - slice 40 clusters, 400 gates (1.11%), 13.2 um; front-end 22, 220 (1.24%), 20.4 um; top 26, 260 (2.32%), 23.1 um
   * - per-port budget sheet generated from the flat timing, every port timed or accounted for
     - ``scripts/budget_sheet.py`` (``make flat-timing``)
     - 57 ports

The flat timing's +14.3 ps of setup meets the release's aim of at least +10 ps, and its worst path runs from the top's ``axi_rdata[122]`` port to the front-end's pin register.
The flat timing reads each level's SPEF of the corner from the views step; the kit's extraction rules hold one model, so the corners' SPEF hold the same values (chapter Integration), and they are not the parasitics that the sign-off command extracts itself.

The own DRC check of the windows that the sign-off's draws did not reach (``scripts/drc_undrawn.py``) ran after the release runs on the clean build's GDS of the slice and the front-end, with the window records of the release's drc runs (runs/drc-windows-1.4): the front-end's 151 windows pass, and the slice's 156 fail on one marker of GATE.ACTIVE.S.4 (runs/drc-undrawn-1.4, signoff/pending ``drc-undrawn-slice``). The top's undrawn windows were not checked.
