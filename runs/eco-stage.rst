ECO stage after detailed routing
================================

The last setup, hold, slew and load violations of a routed level are repaired on its routed database by ``flow/eco.tcl``, which runs between the flow's route and finish stages.
The stage reads ``5_route.odb`` and the level's constraints with the tree built, extracts the routed wires with the platform's extraction rules, and reads the result once for each corner.
Setup and hold slack at both corners and the counts of slew and load violations are reported before any change, in the log and in ``reports/.../5_4_eco.txt``.

With nothing failing, the stage logs ``eco: nothing to repair`` with the figures and leaves ``5_route.odb`` as it is.
Otherwise it removes the fillers and repairs in rounds.
In each round, only the kinds of miss that are present are repaired (``repair_design``, then ``repair_timing -setup``, then ``repair_timing -hold``), with the margins of the flow.
Cells that the repair did not add, resize or move are locked around ``detailed_placement``, so only new and changed cells are legalized.
The wires of every net whose pins changed or moved, or whose wires the repair removed, are destroyed, the global route is updated incrementally, and the detailed router routes those nets again.
The routed wires are then extracted again and the figures taken.
The rounds end when nothing fails, when a round leaves no remaining kind of miss better than it found it, or after the third round.
If the repair changes nothing at all, the stage says so and leaves ``5_route.odb`` as it is.
Fillers and supply connections follow, and the figures after the repair are reported.

The result is written to ``5_4_eco.odb`` first and then renamed over ``5_route.odb``, also when some misses remain.
If the router leaves violations or unrouted nets, the stage writes ``5_4_eco.odb`` for inspection, exits with an error and leaves ``5_route.odb`` unchanged.
The make rule keeps a checksum list of the stage's inputs (the router's own ``5_3_fillcell.odb``, the constraints, the script, the level's settings and, at the top, the partitions' views) and of its result.
The stage is skipped while every checksum matches, so a second make with the same inputs starts no session, whatever the file dates.

Each experiment below ran the stage with the flow's ``run`` target and the variables of the flow's make include, on a copy of a saved routed level under ``build/eco_dev``, with 4 threads.
The logs are in ``build/eco_dev/logs``.

Clean levels
------------

The stage was run on copies of the routed front-end and slice snapshots (``build/ebp_frontend/flow36`` and ``build/ebp_slice/flow36``, logs ``a_clean.log`` and ``slice_clean.log``).
Both reported nothing to repair, and the checksum of ``5_route.odb`` was the same before and after.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (SS)
     - hold WNS (SS)
     - hold WNS (FF)
     - slew and load violations
     - wall time
   * - front-end
     - +0.0526 ns
     - +0.0463 ns
     - +0.0168 ns
     - 0
     - 3.5 s
   * - slice
     - +0.0239 ns
     - +0.0219 ns
     - +0.0036 ns
     - 0
     - 4.0 s

These figures agree with the flow's routed check of the same layouts (+0.0526 and +0.0165 ns for the front-end, +0.0239 and +0.0037 ns for the slice) within 0.3 ps.

Damaged front-end
-----------------

A second copy of the front-end was damaged in two ways.
The nine LVT cells on the worst setup path (``u_bags.end_bank`` to ``u_bags.outstanding[1][6]``) were swapped to their RVT twins by a scratch odb script kept outside the repository.
The twins have the same footprint and pins, so every wire stays valid.
The stage then read test constraints, the front-end's own with these lines added:

::

    set_input_delay {*}$core -min -30 [get_ports {cfg_table_base[*]}]
    set_max_transition 200 [current_design]

The first line makes the configuration inputs 30 ps early, which breaks hold at those registers.
The second tightens the slew limit from the kit's 320 ps to 200 ps.
The run is ``b_damaged.log``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after round 1
     - after round 2 and fill
   * - setup WNS (SS)
     - -0.0516 ns
     - +0.0016 ns
     - +0.0015 ns
   * - setup TNS (SS)
     - -0.1543 ns
     - 0
     - 0
   * - hold WNS (SS)
     - +0.0246 ns
     - +0.0578 ns
     - +0.0578 ns
   * - hold WNS (FF)
     - -0.0132 ns
     - +0.0211 ns
     - +0.0212 ns
   * - hold TNS (FF)
     - -0.2064 ns
     - 0
     - 0
   * - slew violations (pins)
     - 182
     - 4
     - 0
   * - load violations
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0

In round 1, ``repair_design`` resized 73 cells and put 90 buffers on 79 nets.
Setup repair restored four of the swapped cells to a faster threshold.
Hold repair resized 145 cells and added 889 hold buffers, most of them on the 32 configuration inputs, which needed the 30 ps of the test and the flow's hold margin of 20 ps.
The router rerouted the 2,204 touched nets, and its violations fell from 58 to 0 in three iterations.

After round 1, four pins still broke the 200 ps limit by 0.15 to 4.95 ps, all at inputs of the buffers that ``repair_design`` had placed (``load_slew4985/A`` and three more).
Their wires had been estimated, and the routed ones were longer.
Round 2 added four buffers on those nets and left no violation.
The stage added 983 cells and took 11 s.
Antenna checks found no violation.

Cells and wires before and after were compared in DEF written from both databases.
No cell that existed before moved, and 208 were resized.
Of the 19,340 nets after the ECO, 2,208 had new, changed or moved pins, and 1,185 had different wires.
Among the nets with different wires were 24 that the ECO had not touched, which the router moved to make way.

Clock 80 ps faster
------------------

A third copy of the clean front-end was given test constraints with the clock period at 857 ps instead of 937 ps, the hold uncertainty at 30 ps instead of 8 ps, and the same 200 ps slew limit (``d_clock_80ps.log``).
A 40 ps step was not enough, since the clean layout has 52.6 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after round 1
     - after round 2 and fill
   * - setup WNS (SS)
     - -0.0274 ns
     - -0.0134 ns
     - -0.0134 ns
   * - setup TNS (SS)
     - -0.4831 ns
     - -0.3866 ns
     - -0.3851 ns
   * - hold WNS (FF)
     - -0.0052 ns
     - +0.0027 ns
     - +0.0027 ns
   * - slew violations (pins)
     - 182
     - 5
     - 0
   * - router violations
     - 0
     - 0
     - 0

Setup repair stopped at -13.4 ps, and reported that further steps would cost more area than they gained.
Hold repair stopped at its buffer limit after 4,170 buffers, and the worst hold endpoint kept 2.7 ps at FF against the margin of 20 ps.
Round 2 mended the slew violations, and its setup repair was taken back whole, so the rounds ended there.
The stage wrote the result with setup still failing, and said so in the log.
This miss stays with the netlist and the clock, which the ECO does not change.

A setup repair that is taken back leaves its cells as they were but removes the wires of the nets it tried (70 nets in round 2 here).
The first version of the stage looked only at cells and pins, found no touched net in such a round, and stopped with unrouted nets (its log was not kept).
Nets that lose their wires during a repair now count as touched, and round 2 routed them again.

Failures and repeated runs
--------------------------

The router was stopped after 0.2 s on the damaged copy (``DETAILED_ROUTE_ARGS="-droute_time_limit 0.2"``, ``c_router_stopped.log``).
The stage reported 10,409 router violations, exited with an error, and ``5_route.odb`` kept its checksum.

A slew limit of 5 ps on the output ``sts_idle``, whose port buffer is fixed and kept from repair, gave one violation that no repair can touch (``e_fixed_port.log``).
The stage reported that the repair changed nothing and left ``5_route.odb`` unchanged.

A pin without access (DRT-1231) stops the router with an error that names no pin, so the stage keeps the router's log and reads the pin from it.
No route in these runs met such a pin.
The retry was checked only with a stand-in router command that logged a DRT-1231 line for ``_13807_/A`` and failed once (``f_fake_drt1231.log``).
The stage removed the wires of net ``_00001_``, routed again and ended as in the damaged run.

The route recipe of the make include (cts and route, the ECO stage, then finish) was run five times on a fourth copy of the front-end (``rule_sequence.txt``).
The test makefile holds placement and the tree as they are, since the snapshot is older than the current floorplan scripts.

.. list-table::
   :header-rows: 1

   * - make
     - change before it
     - ECO sessions
     - finish steps rerun
     - result
   * - 1
     - none
     - 1
     - 0
     - nothing to repair, ``5_route.odb`` unchanged
   * - 2
     - none
     - 0
     - 0
     - skipped
   * - 3
     - date of ``flow/eco.tcl`` only
     - 0
     - 0
     - skipped
   * - 4
     - new router result (the damaged database)
     - 1
     - 2
     - repaired, finish read the repaired database
   * - 5
     - none
     - 0
     - 0
     - skipped

After make 4, the cells of ``6_final.odb`` matched those of ``5_4_eco.odb`` one for one.
The finish stage merges the GDS again on every make, with or without the ECO, because the flow's merge target depends on a phony check.

Not tried
---------

The DRT-1231 retry was never reached by a real router failure.
The stage was not run on the top, and it repaired only copies of the front-end.
The slice was checked only in its clean state.
Sign-off, the KLayout DRC and an equivalence check were not run on a repaired database.
The figures come from the flow's own extraction, not from sign-off.
