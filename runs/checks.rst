Own checks
==========

The checks that the sign-off command does not make were run by ``make signoff`` from a clean checkout with an empty ``build/`` at commit ``85bb15a``, on the release 1.1 layouts that it built (slice run 45, front-end run 46, top run 51).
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
   * - SLVT share (at most 28%)
     - ``scripts/vt_share.py`` on the final DEFs
     - slice 3.5%, front-end 4.2%, top 3.5%
   * - scan shift through every chain
     - ``scripts/scan_check.py LEVEL`` on the final netlists
     - slice 4 chains of 1,158 flops, front-end 4 of 1,027 to 1,028, top 24 of 86 to 1,158, none failing
   * - flat timing across the levels, slice read once for each instance
     - ``scripts/flat_check.py --level ebp_top``
     - func SS setup +0.008 ns, hold +0.021 ns (SS) and +0.009 ns (FF); shift SS setup +6.872 ns
   * - channel widths (at most 12 um)
     - ``scripts/check_floorplan.py`` on the placed top
     - 12.000 um front-end to slices, 11.976 um in both arms of the cross
   * - released views equal those the top was built and signed off on, four slice instances of one cell
     - ``scripts/check_views.py`` (``make views``)
     - 30 items pass, the corner order of every level's Liberty views among them
   * - spare clusters: content, tie scheme, at least 1% of the standard cells, every register within 25 um
     - ``scripts/spare_check.py`` on the final DEFs
     - slice 40 clusters, 400 gates (1.15%), 12.9 um; front-end 22, 220 (1.25%), 16.8 um; top 26, 260 (2.40%), 21.5 um (``u_gather.north_data[254]`` at the top, ``u_recon.g_lane[2].u_lane.acc_carry`` in the slice, ``u_merge.queue_codes[15][17]`` in the front-end)
   * - per-port budget sheet generated from the flat timing, every port timed or accounted for
     - ``scripts/budget_sheet.py`` (``make flat-timing``)
     - 57 ports

One check was added after that run: the kit's DRC deck on the windows that no sign-off draw reached (``scripts/drc_undrawn.py``, ``make drc-undrawn``), run on the same layouts built again at commit ``58be621``; its result and its limits are in runs/drc-coverage.rst, section Release 1.1: the windows that no seed draws.

The flat timing reads each level's SPEF of the corner from the views step; the kit's extraction rules hold one model, so the corners' SPEF hold the same values (chapter Integration), and they are not the parasitics that the sign-off command extracts itself.
