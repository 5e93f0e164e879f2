Scan order on the final placement
=================================

The stitch picks each chain's first and last flop on the first global placement, and the later placement moved them, so the slice's chains ended 24 to 44 um from their ``scan_out`` ports at 0.833 ns.
The rest of each chain was a strip of a serpentine over the whole die, so a chain ran from its ports to its strip, often across the level, and back.
The order hook now orders every chain of a level's own flops again after detailed placement and before the clock tree (Physical flow, Scan chains).
Each chain keeps its clock and number of flops, starts and ends on the flops nearest its ports, and covers one sector of the flops about its ports, out through one half and back through the other.

Runs
----

Both builds were made at ``PNR_THREADS=2`` and ``SYNTH_THREADS=2`` from the same synthesized netlists.
Before is an export of commit ``aeb2fe9`` (layout runs 74 to 76), built by ``make route-ebp_top``.
After is this branch at ``26c2aa0`` (layout runs 77 to 79), built the same way.
Flat timing is ``scripts/flat_all.sh`` on each build with one session at a time and two threads, the sessions of ``make flat-timing``.
The scan figures are those of ``scripts/scan_order_check.py`` on each level's ``6_final.odb.def``.
The order is the Manhattan length from ``scan_in`` through every flop's origin to ``scan_out``, summed over the level's own chains.
Cells on shift paths are the buffers and inverters between a flop's ``QN`` (or a port) and the next ``SI`` (or port), and hold buffers are those of them that the hold repair inserted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - front-end before
     - front-end after
     - top before
     - top after
   * - scan order (um)
     - 11,949
     - 6,338
     - 11,575
     - 5,873
     - 11,248
     - 5,892
   * - first flop from ``scan_in`` (um)
     - 2.9 to 9.3
     - 2.2 to 8.0
     - 11.5 to 12.7
     - 11.1 to 12.7
     - 8.8 to 18.8
     - 11.5 to 14.5
   * - last flop from ``scan_out`` (um)
     - 24.3 to 44.4
     - 9.6 to 16.9
     - 16.0 to 17.8
     - 13.5 to 17.4
     - 8.3 to 11.9
     - 1.2 to 3.2
   * - longest link between flops (um)
     - 136.5
     - 50.1
     - 251.5
     - 131.0
     - 493.9
     - 310.0
   * - links over 50 um
     - 10
     - 1
     - 24
     - 11
     - 29
     - 16
   * - cells on shift paths
     - 1,909
     - 1,537
     - 553
     - 316
     - 1,519
     - 1,368
   * - hold buffers on shift paths
     - 1,374
     - 1,342
     - 337
     - 261
     - 1,167
     - 1,149
   * - buffers removed by the order hook
     - 
     - 59
     - 
     - 39
     - 
     - 28
   * - setup, flow's routed timing (ps)
     - +21.5
     - +19.6
     - -96.4
     - -79.0
     - -111.3
     - -116.7
   * - hold, flow's routed timing (ps)
     - +10.4
     - +10.6
     - +16.9
     - +17.1
     - +14.9
     - +14.8

The top's figures are of its own chains 20 to 23.
Chains 0 to 19 pass through the top's wiring to the partitions' pins, and the check found each of them there in both builds.

Flat timing in ``shift``, in the top's context (the worst of every context), before and after: setup at SS +6,850.5 and +6,845.3 ps, hold at SS +32.2 and +24.2 ps, hold at FF +10.7 and +10.6 ps.
The flat sessions time setup at SS and hold at SS and FF, so setup at FF was not timed.
The SS hold figure after is a shift path in the slice (``u_recon.g_lane[15].u_lane.one[2]`` into ``SI`` of ``u_result.g_entry[1].value[111]``, chain 2), 8 ps closer than before but 14 ps above the FF figure, which binds.
In ``func``, flat setup is -106.4 and -111.1 ps (top context), -90.2 and -71.8 ps (front-end context) and +21.5 and +19.6 ps (slice context), and the two ``func slow`` sessions that miss fail the flat run in both builds, since the 0.833 ns grade is not closed yet.

Reading
-------

Every chain of every level now starts and ends within 20 um of its ports, where four slice chain ends were 24 to 44 um away.
The scan order halves at every level, and the slice has one link over 50 um where it had ten.
The front-end's and the top's remaining long links lie across SRAMs or between the top's groups of flops, which the partitions separate, so a chain there still reaches those groups and comes back once.
Hold buffers on shift paths fell by 2% in the slice, 23% in the front-end and 2% at the top.
The hold repair still puts some 1,340 buffers on the slice's shift paths, since adjacent flops of a chain often hang on different leaves of the clock tree, which is built after the order.
In the flow's routed timing, setup moved by 1.9 ps for the worse in the slice and by 5.4 ps for the worse at the top, whose worst path is a ``func`` path that misses at this grade in both builds.
The front-end's setup, which misses too, moved by 17.4 ps for the better, which the order alone does not explain and is read as the layout's spread.
Hold moved by 0.2 ps or less at every level.

Checks
------

The scan shift check passed on the final netlists after the change (``scan_ebp_slice``, ``scan_ebp_frontend``, ``scan_ebp_top``: 0 of 4, 4 and 24 chains failing).
The slice's placed netlist with scan proved equivalent to its RTL (``make equiv-ebp_slice`` with ``EQUIV_NETLIST`` on ``3_place.v``, exit 0).
The own check ``scan_order`` passes at every level after, and fails on the slice before (four chain ends over 20 um).
Its test sees it fail on a chain end 28 um from its port and on logic in a shift path.

The sign-off command's ``slack`` group on the slice (``signoff run signoff/ebp_slice.toml --only slack -j 1`` with an ``--out`` of its own in each build) passed 36 of 36 items in both builds, with setup +27.9 ps before and +21.4 ps after, and hold +10.3 ps before and +10.8 ps after.
The slice's sign-off setup is thus 6.5 ps worse after the change, more than the flow's own figure showed (1.9 ps), and hold 0.5 ps better.

Not run: the rest of the sign-off command on these layouts, and its ``slack`` group on the front-end and the top; setup at FF in shift; the scan shift check and the placed equivalence on the before build; the power and the DRC of the changed layouts.
