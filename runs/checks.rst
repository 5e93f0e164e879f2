Own checks
==========

The checks that the sign-off command does not make were run by ``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` on the clean build of commit ``0990716`` (``make checks`` and ``make views`` are part of ``make signoff``), on the release 1.3 layouts that it built (slice run 70, front-end run 66, top run 73): 6 RTL checks and 10 layout checks passed, and none failed.
``scripts/run_checks.sh`` runs them, and each was seen to fail on its bad input in ``tests/cases`` (``python3 -m unittest tests/test_checks.py tests/test_flat_check.py``).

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
     - 0 unknown samples of 32 outputs
   * - every gated macro clock pulses exactly in the cycles its macro is selected, and a bin bank is read only for its drain or an update to it
     - ``scripts/rtl_check.py clock_gates``
     - 90 clocks, 4,288 edges on 4,288 selected cycles, none extra or missed; no unrequested bank read (the second part was added after the release commit and run with ``make checks-rtl`` at ``431a147`` on the same RTL)
   * - SLVT share (at most 28%)
     - ``scripts/vt_share.py`` on the final DEFs
     - slice 3.5%, front-end 7.7%, top 2.8%
   * - scan shift through every chain
     - ``scripts/scan_check.py LEVEL`` on the final netlists
     - slice 4 chains of 1,158 flops, front-end 4 of 1,027 to 1,028, top 24 of 86 to 1,158, none failing
   * - flat timing across the levels, slice read once for each instance
     - ``scripts/flat_check.py --level ebp_top``
     - func SS setup +0.025 ns, hold +0.031 ns (SS) and +0.010 ns (FF); shift SS setup +6.755 ns
   * - channel widths (at most 12 um)
     - ``scripts/check_floorplan.py`` on the placed top
     - 12.000 um front-end to slices, 11.976 um in both arms of the cross
   * - released views equal those the top was built and signed off on, four slice instances of one cell
     - ``scripts/check_views.py`` (``make views``)
     - 30 items pass, the corner order of every level's Liberty views among them
   * - spare clusters: content, tie scheme, at least 1% of the standard cells, every register within 25 um
     - ``scripts/spare_check.py`` on the final DEFs
     - slice 40 clusters, 400 gates (1.13%), 13.0 um; front-end 22, 220 (1.17%), 21.1 um; top 25, 250 (2.33%), 19.5 um
   * - per-port budget sheet generated from the flat timing, every port timed or accounted for
     - ``scripts/budget_sheet.py`` (``make flat-timing``)
     - 57 ports

The own DRC check of the windows that the sign-off's draws did not reach (``scripts/drc_undrawn.py``, ``make drc-undrawn``) ran after the release commit on the clean build's GDS files, on every window that the release's own draws missed (156 slice, 151 front-end and 249 top windows), and passed at every level; its result and its limits are in the run record DRC window coverage (Release 1.3: every window the release draws missed) and signoff/pending (``drc-windows``).

The flat timing reads each level's SPEF of the corner from the views step; the kit's extraction rules hold one model, so the corners' SPEF hold the same values (chapter Integration), and they are not the parasitics that the sign-off command extracts itself.
