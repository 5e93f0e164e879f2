Own checks
==========

The checks that the sign-off command does not make were run on the layouts of the whole sign-off runs: the slice of run 21, the front-end of run 32 and the top of run 36.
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
     - slice 3.0%, front-end 2.0%, top 3.2%
   * - scan shift through every chain
     - ``scripts/scan_check.py LEVEL`` on the final netlists
     - slice 4 chains of 1,158 flops, front-end 4 of 1,027 to 1,028, top 24 of 86 to 1,158, none failing
   * - flat timing across the levels, slice read once for each instance
     - ``scripts/flat_check.py --level ebp_top``
     - func SS setup +0.024 ns, hold +0.022 ns (SS) and +0.009 ns (FF); shift SS setup +6.870 ns
   * - channel widths (at most 12 um)
     - ``scripts/check_floorplan.py`` on the placed top
     - 12.000 um front-end to slices, 11.976 um in both arms of the cross

The flat timing reads the flow's single SPEF of each level for both corners, not the per-corner parasitics of the sign-off command.
