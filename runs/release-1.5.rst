Release 1.5: a stop that finishes its indices, and returns that wait for free slots
===================================================================================

Release 1.5 repairs two faults of the release 1.4 front-end and lays every level out again at 0.833 ns with the same constraints, corners and margins.
The testbench gains the runs that show both faults, and they count at a release.

Clearing ``CTRL.run`` stranded the indices already taken
--------------------------------------------------------

The admission flag of ``ebp_frontend_admit`` included ``run``, so once ``CTRL.run`` was cleared no index left the input buffer, while ``STATUS.idle`` waits for that buffer to be empty.
With single-index bags that waited in the buffer for their banks, release 1.4 returned 3 of the 7 bags taken and ``STATUS`` read 0x0 after 5,000 cycles (testbench run ``stop``); writing ``CTRL.run`` again let them through, but also reopened ``idx_ready``.
``run`` now closes only the port (``open_input`` in ``ebp_frontend``), and the admission flag keeps the invalidation, bank, update slot and credit terms.

.. list-table::
   :header-rows: 1

   * - run ``stop``
     - release 1.4
     - release 1.5
   * - single-index bags, ``CTRL`` = 0 twenty cycles after the first index
     - 3 of 7 taken bags returned, ``STATUS`` 0x0 after 5,000 cycles
     - 7 of 7 returned, ``STATUS.idle`` = 1 after 126 cycles
   * - three-index bags, stopped inside a bag
     - 3 of the 4 bags whose last index was taken returned
     - 4 of 4 returned; ``STATUS.idle`` stays 0 while the bag is open

Misses in runs missed the required rate
---------------------------------------

The update merge gives the slot to a hit first, and a miss's slot goes out empty when no return waits.
In a run of misses about as long as the memory latency no return waits, because the run's returns come back about 70 cycles after its first index, while the hits after the run fill every slot.
Release 1.4 closed the input for one cycle for each return beyond its queue of 16 (and for each return that had waited 64 cycles), so each miss of such a run cost one index slot.

A full return queue now closes the input only once the oldest open bag's last index has been looked up.
Otherwise ``axi_rready`` falls while the queue is full, and further returns wait in the memory, with their miss table entries, for the slots that the next run of misses leaves free.
A return or end that has waited 64 cycles of hits still closes the input, so ``axi_rready`` is low for at most about 70 cycles at a time, and a bag's end waits a bounded time.
A larger queue was not taken, because each entry holds 145 bits in registers, and 64 entries would add about 7,000 flip-flops to a front-end of 2,660 um2 of cells.

Three bags of 3,840 indices, 90.00% hits, misses in runs of ``N`` followed by ``9N`` hits, reads answered in order 64 cycles after the address handshake (testbench run ``miss_runs``):

.. list-table::
   :header-rows: 1

   * - ``N``
     - release 1.4
     - release 1.5
   * - 32
     - 0.9469
     - 0.9907
   * - 64
     - 0.9171
     - 0.9743
   * - 128
     - 0.9441
     - 0.9735

``LANES`` = 8 gives the same rates (``make bench-lanes8``), and the workload run stays at 1.0000 (0.9999 at eight lanes).
The read data now waits in the memory for most of such a run: the mean from address to data handshake is 172.7 cycles at ``N`` = 32 in the sign-off's bench figures, against 72.4 in the workload run, whose misses are spread.
A run of 1,500 misses at one a clock still flows at one a clock up to 55 cycles of latency (1,500 cycles at 55, 1,521 at 56), because an entry is held nine cycles beyond the memory latency.

Layout runs
-----------

Every run below was made with ``make views`` (``PNR_THREADS=4``) in one build folder, and the figures are the flow's own (``routed_figures.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - setup
     - hold
     - what it decided
   * - 92
     - slice
     - release 1.4's slice, unchanged
     - +29.6 ps
     - +10.1 ps
     - the same DEF as run 90
   * - 93
     - front-end
     - the stop and the waiting returns
     - +8.9 ps
     - +10.5 ps
     - the own spare check failed: ``u_return.done_entry[4]``, beside the east tag banks' halo, stood 25.6 um from a cluster (reach 25 um)
   * - 94
     - top
     - on runs 92 and 93
     - +30.8 ps
     - +7.7 ps
     - flat timing passed; the front-end and the slice had changes still to come
   * - 95
     - slice
     - ``AO211x2`` kept out of synthesis and layout (run record Slice DRC: the GATE.ACTIVE.S.4 marker in window 10,3)
     - +46.6 ps
     - +7.4 ps
     - the slice's tree came out later (latency 276.9 to 303.3 ps against 274.4 to 290.0 at the slow corner)
   * - 96
     - front-end
     - the return registers as a spare lane
     - +11.5 ps
     - +10.7 ps
     - every register within 20.1 um of a cluster
   * - 97
     - top
     - on runs 95 and 96
     - +17.9 ps
     - +9.3 ps
     - flat timing read -4.2 ps of hold at FF on ``axi_arid`` and ``axi_araddr``
   * - 98
     - top
     - a flow-only minimum output delay of +20 ps at the core outputs
     - +16.8 ps
     - +8.7 ps
     - a positive minimum output delay eases hold: flat -11.4 ps
   * - 99
     - top
     - the same at +60 ps
     - +18.5 ps
     - +8.1 ps
     - flat -11.7 ps; the top's own session read +34.0 ps at ``axi_arid[2]`` against a reference of 247.5 ps, flat timing 293.0 ps
   * - 100
     - top
     - the hold edge of the core outputs 45 ps later in the flow (``FLOW_OUTPUT_HOLD``)
     - +28.1 ps
     - -5.4 ps in the flow's session, with the 45 ps
     - flat timing passes: setup +20.1 ps (SS), hold +22.4 ps (SS) and +9.7 ps (FF); the release top

The slice's one ``AO211x2`` came from synthesis (``AO211x2_ASAP7_75t_L``, which repair turned into the SL flavour), and every flavour of that kit cell carries the GATE.ACTIVE.S.4 marker inside its own layout.
With the cell on the dont-use lists of synthesis and layout the slice's netlist changed, and the slice closes with more margin and a later clock tree.

The top's port budgets count from the mean clock arrival at the registers.
In the top's own session that mean covers the top's registers only, while flat timing counts every partition register, which the tree clocks later, so flat timing's reference for the top's ports stands about 45 ps later at FF.
With release 1.4's slice the AXI4 outputs kept +12.3 ps of flat hold, and with the later tree of run 95 they lost it.
The layout flow now moves the hold edge of the core outputs 45 ps later, a flow-only setting of the constraints that sign-off and the views never read (flow README, Constraints in the flow).
A positive minimum output delay, as first tried in runs 98 and 99, moves that edge earlier and eases hold, which is why those runs added nothing.

Sign-off record and release run
-------------------------------

The record (runs/signoff.csv) was written in the main build on layouts 95, 96 and 100: by whole runs of the slice and the front-end with ``--record``, and by a run of the top with ``--record`` that left out drc, lvs, coverage, mutants and gatesim, which give no recorded figure.
A first top run without the ``levels`` check recorded 4.64 mW, the top's own cells alone, because the partitions' power enters only with that check; it was run again with it.
Those runs also showed that every ``make`` of a level merged its GDS anew, with a new date, so that the top's ``levels`` check found no partition run that had judged that GDS; the route target now runs the flow's finish step only after the routed database changed (tools/pnr.mk).

The release was run as ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` in a clean checkout of ``33907b0`` with an empty build/.
It rebuilt layout runs 95, 96 and 100 exactly: the final DEF of every level has the same checksum as the main build's.
The slice and the front-end gave SIGNOFF PASS with 29 checks each and the top with 30, the record among them, in that one run; the excerpts are in ``runs/signoff-ebp_slice.txt``, ``runs/signoff-ebp_frontend.txt`` and ``runs/signoff-ebp_top.txt``.
The own checks, flat timing and the views check (30 items) passed in the same make (runs/checks.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.4
     - slice 1.5
     - front-end 1.4
     - front-end 1.5
     - top 1.4
     - top 1.5
   * - setup (SS)
     - +36.4 ps
     - +56.7 ps
     - +8.6 ps
     - +17.6 ps
     - +19.7 ps
     - +21.6 ps
   * - hold (SS and FF)
     - +11.1 ps
     - +7.1 ps
     - +9.0 ps
     - +7.8 ps
     - +12.3 ps
     - +15.7 ps
   * - power (TT)
     - 76.94 mW
     - 77.04 mW
     - 59.22 mW
     - 59.18 mW
     - 371.4 mW
     - 372.0 mW
   * - static IR drop
     - 0.37%
     - 0.44%
     - 0.41%
     - 0.41%
     - 0.86%
     - 0.92%
   * - die area
     - 18,459 um2
     - 18,312 um2
     - 18,140 um2
     - 18,140 um2
     - 122,700 um2
     - 121,817 um2
   * - SLVT share of cells
     - 5.7%
     - 14.7%
     - 4.4%
     - 5.5%
     - 3.2%
     - 2.3%
   * - mutants caught at the release (all, control)
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Flat timing across the levels gives +20.1 ps of setup (SS, from ``axi_arready`` into the read address register slice) and +22.4 ps (SS) and +9.7 ps (FF) of hold, against +14.3, +29.9 and +9.7 ps in release 1.4.
The slice's own hold margin fell from +11.1 to +7.1 ps with the new netlist, and its SLVT share rose from 5.7% to 14.7%; both stay within their bars, and neither was tuned back.

The front-end's survivors at the release are 22 (the age count restarting at 2) and 91 (``close_next`` stuck at 0), both in the update merge's close logic: a stuck or late close changes when a slot is made, not any result, and the testbench's runs do not measure that time.
The extra bench ``tests/merge_age`` measures it and catches both in the front-end's whole run without the release bars (30 of 30 and 20 of 20 in the main build), but a release does not count extra benches.
The slice's survivor 11 is that of release 1.4, caught by the own check ``clock_gates``.

Further checks, and what was not checked
----------------------------------------

- The own DRC stand-in ran on the windows that the release's drc draws missed at every level; the window records of the release's drc runs are in runs/drc-windows-1.5, and the slice's 156 and the front-end's 151 windows pass with no marker of a judged rule (runs/drc-undrawn-1.5), so the slice's GATE.ACTIVE.S.4 marker of release 1.4 is gone with ``AO211x2``; the top's 250 undrawn windows that hold its own area or a partition's edge pass too. The top's windows over its partitions' interiors are left to the partitions' checks, and ACTIVE.LUP.1 is not judged.
- A return queue larger than 16 was estimated, not laid out.
- CI of a fresh clone with an empty HOME, the locked limits beside it, passed its 12 steps in 676 s at ``33907b0``, run beside the release build.
