Protocol model
==============

The front-end takes indices in bags, looks each one up in its direct-mapped cache, sends hits to the slices at once, and sends misses as AXI4 reads whose returns may come back in any order.
Bags share two count banks, so the front-end, the slices and the top must agree on when a bank is owned, when a bag ends and when its bank is free.
Two explicit-state models check that agreement at the smallest sizes at which requests collide.
They are written in the Murphi language and checked with Rumur.

The first model, ``model/murphi/bag_protocol.m``, treats every step as a message between the index source, the front-end, the memory, two slices and the top, and lets any enabled step happen next.
The second, ``model/murphi/lookup_pipeline.m``, follows the front-end one ``core_clk`` edge at a time, with its lookup stages, miss table, return path, per-bag counts and bank flags, and with only the stalls and bypasses that the interface specification states.

Models
------

.. list-table::
   :header-rows: 1

   * - item
     - message model
     - pipeline model
   * - one step
     - one message sent or taken
     - one ``core_clk`` edge
   * - bags
     - numbered modulo 4, one or two indices each
     - the same
   * - rows
     - two, in one cache set
     - two, in one set of one cache bank
   * - miss table entries (``arid``)
     - 2
     - 2, the lowest free one is taken
   * - slices
     - 2, each with its own update queue of depth 2 and its own drain, latched by the top
     - the four slices taken as one, with a drain of any length
   * - return order and response
     - any, OKAY or error
     - any, OKAY or error, one return taken a cycle
   * - fill
     - may be dropped at any return
     - dropped when the lookup samples a tag bank address at the same edge
   * - update register
     - not modelled, queues keep order
     - one update or end a cycle, any arbiter between hits, returns and ends
   * - reset
     - at any step, drops every message and outstanding read
     - at any edge, the same
   * - invalidate
     - at any step while stopped and idle
     - the same

Every field that is not in use is undefined, so that idle entries, stages and finished bags add no states.
Rumur stops with an error on any read of an undefined field, which checks that discipline too.

The pipeline model reads the tag and data banks at the edge at which an index moves from E0 to E1, before any fill written at that edge.
The hit or miss is then carried to E2, and at the next edge a hit is written into the update register, or a miss takes a miss table entry and issues its read.
A return is held in the port register, reads its miss table entry at the next edge, and at the edge after that is written into the update register and the cache (OKAY) or is dropped (error).
Its entry is freed and its bag's count of outstanding reads goes down at that last edge.

Properties
----------

A message or an event that the receiving state does not expect stops the check with an error.
Examples are a return for a free miss table entry, a ``bank_free`` for a bank whose end has not been sent, an update or end for a bank that is draining, and a second drain done from a slice before the top has latched the first.

.. list-table::
   :header-rows: 1

   * - property
     - checked as
   * - bank ownership
     - an update or end for a bank that a slice counts for another bag, or that is draining, is an error, and the first index of a bag is taken only when no slice holds its bank and no ``bank_free`` for it is pending
   * - miss entry ownership
     - a miss never takes an entry whose read is still at the memory or on its way back
   * - every index counted once
     - at each end, every index of the bag has been counted or has failed, an index is never counted twice, and an update always carries its own row's data
   * - errors
     - an index whose read failed is never counted
   * - reset
     - nothing issued before a reset is counted after it
   * - fills
     - no row is written into the cache from a read issued before a reset or an invalidation (pipeline model)
   * - order
     - bags end, and are returned by the slices, in the order in which they arrived
   * - no deadlock
     - a state with no step enabled is an error
   * - progress
     - from every reachable state, a state is reachable in which every bag has ended and both banks are free

Progress is checked as a Rumur ``liveness`` property, which requires a path from every state and so holds for fair returns and a fair arbiter.
It does not show that a given arbiter avoids starvation.
A reset reaches the empty engine from any state, so progress is checked in a second run with resets disabled (``RESETS`` set to false by the run script).

Each model also has cover points, and a cover point that is never reached fails the run.
They show that the checks are not vacuous: a second miss to a row with its read in flight, a return with another read outstanding, a dropped fill, an error return, a bag whose every read failed, a third bag held back, a younger bag held behind an older miss, a hit and a return meeting at the update register, an end waiting for the update register, and an invalidation of a filled line.

Running
-------

``make model`` calls ``model/murphi/run.sh``, which translates each model with ``rumur``, compiles the generated C with ``gcc -O2 -mcx16`` and runs it on two threads with a limit of 300 s per run.
It prints one line per run, beginning ``PASS`` or ``FAIL``, and exits with a non-zero status if a run fails, if ``rumur`` is missing, or if a run times out, crashes or ends without a result line.
Its outputs go to ``build/murphi/``.

``run.sh --plant FILE`` applies a sed script from ``tests/cases/`` that breaks one rule, and runs only the model that the script names.

Results
-------

From ``model/murphi/run.sh`` with Rumur v2025.02.02-1 (two threads):

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - message model, with resets
     - 6,051,512
     - 56 s
     - pass
   * - message model, progress
     - 6,051,512
     - 136 s
     - pass
   * - pipeline model, with resets
     - 708,120
     - 30 s
     - pass
   * - pipeline model, progress
     - 708,120
     - 109 s
     - pass

The whole script took 5 min 56 s, compilation included.
Resets add no states because every reset returns to the power-up state.
A first version of the message model with update queues of depth 3 reached 16,546,992 states and 289 s for one run with liveness, so the queues were cut to depth 2.
No counterexample was found in either model as written.

Planted faults
--------------

Each file in ``tests/cases/`` breaks one rule, and ``run.sh --plant`` was seen to fail with it.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - printed
   * - ``murphi_end_before_returns.sed``
     - the end no longer waits for outstanding reads
     - ``FAIL bag_protocol safety: Assertion failed: index not counted at the end of its bag``
   * - ``murphi_reads_kept_over_reset.sed``
     - the memory side keeps its reads through a core reset
     - ``FAIL bag_protocol safety: Assertion failed: invalidate with a read in flight``
   * - ``murphi_error_fill.sed``
     - an error return fills the cache with its zero data
     - ``FAIL lookup_pipeline safety: Assertion failed: update carries the data of another row``
   * - ``murphi_early_entry_free.sed``
     - a miss entry is freed when its return is taken at the port
     - ``FAIL lookup_pipeline safety: return for a free miss entry``

Each ended with ``murphi: N of 2 runs failed`` and exit status 1.
The progress run fails as well for every case except ``murphi_reads_kept_over_reset.sed``, whose fault needs a reset, and resets are disabled in that run.

Decisions
---------

The interface specification leaves the following open.
The models take these choices, and the specification should state them.

#. The last index of a bag has been sent when it has left the tag compare stage, either as a hit written into the update register or as a miss written into the miss table.
   Indices of the bag still in E0 to E2 hold back its end.
#. An end is sent in a cycle of its own, with ``upd_valid`` low and ``upd_end`` high.
   When the end's conditions hold, every update of its bag has already left, so it cannot ride on an update of its own bank.
   Hits, OKAY returns and ends then compete for the update register, and any arbiter among them is correct.
#. A miss table entry is freed, and its bag's count of outstanding reads goes down, at the edge at which its return is written into the update register or dropped as an error.
   An entry freed at an edge can be taken again from the next edge on.
#. The fill of an OKAY return is written at the edge at which the return enters the update register.
   It is dropped when, at that edge, the lookup pipeline samples an address in the same cache bank.
   A lookup sees the tags as they were before that edge.
#. A return whose response is an error frees its entry and counts toward its bag's end at the same edge as an OKAY return would, so a bag whose every read fails still ends, and each slice drains it and gives its one ``bank_free`` pulse.
#. A slice drains its two banks in the order in which their ends arrived, so its ``bank_free`` pulses, and the top's, come in bag order.
#. ``STATUS.idle`` can be formed from the front-end's two bank busy flags and the miss table alone.
   When neither bank is busy and no entry is taken, the model shows that no index is in the lookup stages and no read or return is in flight.

An arbiter that always lets hits go first is correct but slow.
A return or end of bag ``N`` can then wait for all of bag ``N+1``'s hits, and bank ``N mod 2`` is released that much later.
It is recommended that OKAY returns and ends take the update register ahead of hits, and that a hit wait at E2 for the cycle.
This follows from reasoning about the models and was not checked by them.

Testbench cases
---------------

Each counterexample becomes a directed testbench case, given here as events at the top-level ports.
The first four come from the planted faults.
The last three drive corners that the models reached and that no random run is likely to hit.

#. Early end.
   With ``CTRL.run`` set, send a one-index bag (row A, bit 48 set) that misses.
   Hold ``axi_rvalid`` low for at least 100 cycles.
   Check that no beat appears on ``pool_data`` until the return of the read of A has been given, and that the pooled bag then holds row A's weighted centroids.
#. Reads dropped by a core reset.
   Send an index of a bag that misses, and wait for ``axi_arvalid`` and ``axi_arready``.
   Assert ``core_rst_n`` for the minimum length before the read returns, then let the memory model drop the read (it is reset with the core).
   After the tag clear, check that ``STATUS.idle`` reads 1 and that a write of ``CTRL`` with ``invalidate`` set gets an OKAY response.
   Then set ``CTRL.run``, send bags whose misses reuse every ``arid``, and check their results.
#. Error return and the cache.
   Send a one-index bag of row A that misses, and answer its read with ``axi_rresp`` = 2 (SLVERR) and zero data.
   Check that the bag is returned with all-zero results and that ``STATUS.axi_error`` reads 1.
   Send a second one-index bag of row A and check that it misses again (``MISSES`` goes up by 1 and a read of A is issued), and that its OKAY return gives the correct result.
#. Return followed at once by a miss.
   Send a bag of row A and row A again (bit 48 set on the second), both missing, so that two reads are outstanding with the IDs the front-end chose.
   Return the first of them with an error, and in the next cycle send a one-index bag of row B that misses.
   Check that the new read does not reuse that ID before the first return has left the front-end, and that both bags are returned with the correct results.
#. Younger bag held behind an older miss.
   Send bag ``N`` as a miss on row A followed by a hit, then several one-index bags that hit.
   Hold the return of A for 50 cycles.
   Check that ``pool_data`` returns the bags in arrival order and that no more than the input buffer's four indices of bag ``N+2`` are taken until bag ``N`` has been drained.
#. Fill dropped by a lookup.
   Send a bag of row A (miss) followed by a stream of indices in the same cache bank as A, one each cycle, and time the return of A to land while they are looked up.
   Check that a later index of A misses again, issues its own read, and that every result is correct.
#. Second miss to a row in flight.
   Send row A twice in one bag, both before the first read returns, and return the two reads in the opposite order.
   Check that two reads of A are issued with different ``arid`` values and that the bag counts A twice.

Limits
------

The models leave out the following, and the points above that depend on them are checked only by the testbench.

- Sizes beyond two rows, one cache set, two miss table entries, two slices (one in the pipeline model) and two indices a bag.
  A hazard that needs three outstanding reads, or a third row in the set, is not explored.
- Weights, codes, bins and the arithmetic of the count pipeline.
  An update is checked by the identity of its index and by its row, not by the sum it adds.
- The slices' count pipeline, its forwarding and the drain itself.
  That the end travels down the count pipeline behind the bag's last update is taken as given.
- The AXI4 address channel: a read is taken by the memory in the cycle it is issued, so ``axi_arready`` back-pressure and the hold of ``axi_arvalid`` are not modelled.
- The registered ``idx_ready`` and the hold of ``idx_valid``: the source may offer a different index each cycle.
- The 256-cycle tag clear after a reset or an invalidation, which the models take as a single step.
- The AHB-Lite slave, the register crossing and the reset synchronizers, and ``pool_ready`` back-pressure beyond a drain of any length.
- Progress under a particular arbiter; only the existence of a path to every bag's end is shown.
