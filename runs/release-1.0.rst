Release 1.0
===========

Release 1.0 is the layouts that ``make signoff`` built from a clean checkout at commit ``b485ec2``, without spare cells: the slice of layout run 43, the front-end of run 42 and the top of run 44, with the views in build/views.
Runs 42 to 44 are recorded in the run record Partitions: SRAM pin-edge vias and constant outputs, and the top's grid of run 44 in the run record Top static IR drop.
The release runs of the sign-off command (version 1.6d) then read those layouts in the same build/.
The commits between ``b485ec2`` and the release runs change the view check, its tests and the documents, and no input of a layout or of a sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - verdict
   * - ``make signoff``, clean checkout, empty build/
     - ``b485ec2``
     - ``make -j3 signoff SIGNOFF_FLAGS=--record``
     - exit 0: SIGNOFF PASS at ``ebp_slice`` (28 passed), ``ebp_frontend`` (28 passed) and ``ebp_top`` (29 passed); views 27 items, own layout checks 7 of 7, flat timing 12 of 12 sessions
   * - release, slice
     - ``396738d``
     - ``signoff run signoff/ebp_slice.toml --release -j 7``
     - SIGNOFF PASS, 29 passed (log at ``0331280``, runs/signoff-ebp_slice.txt)
   * - release, front-end
     - ``396738d``
     - ``signoff run signoff/ebp_frontend.toml --release -j 7``
     - SIGNOFF PASS, 29 passed (log at ``0331280``, runs/signoff-ebp_frontend.txt)
   * - release, top
     - ``0d1ae64``
     - ``signoff run signoff/ebp_top.toml --release -j 12``
     - SIGNOFF PASS, 30 passed, ``levels`` among them (log at ``0331280``, runs/signoff-ebp_top.txt)
   * - view check with the Liberty corner order
     - ``8c66a79``
     - ``python3 scripts/check_views.py build/views build/ebp_top/flow --signoff signoff/ebp_top.toml``
     - 30 items pass on the released views
   * - CI, fresh clone, empty HOME
     - ``0d1ae64``
     - ``bash .ci/run``, pinned to 4 cores beside the top's release run
     - 12 passed, 0 failed, in 19 minutes

The release runs gave the same slack, IR drop, area and power as ``make signoff``.
Those figures are given in the README's Targets and results as of commit ``0331280``, and the slack, area and power also in runs/signoff.csv at that commit.
Both now carry the figures of release 1.1.

Nothing is open under the release bars.
The thin margins and listed survivors of release 1.0 are listed under Open in the README as of ``0331280``.
