Verification
============

The top level is verified by a self-checking testbench, ``ebp_tb``, that drives every functional port of ``ebp_top`` and checks what comes back against results it computes itself by the rule of the chapter Interface (section Function).
A reference model in Python computes the same rule independently.
It is checked on hand-worked cases, and it writes one case file that the testbench replays against the design.
Both were written from the chapter Interface, without the RTL.

Reference model
---------------

``model/ebp_model.py`` takes table rows (sixteen codes, or the 128-bit row word), the codebooks (16 x 256 x 8 INT8), a list of bags of ``(row, weight)`` and the set of rows whose read returns an error response.
It returns each bag's 16 x 8 INT32 results with wrap-around modulo 2^32.
It computes every bag twice, once as the direct weighted sum and once as the engine does, with 32-bit count bins multiplied by their centroids.

``model/test_model.py`` holds the hand-worked cases: byte order of codes and centroid values, one index, two weights in one bin, error rows, the extreme product -32,768 x -128, a sum that wraps modulo 2^32, an INT32 overflow, a count bin that wraps, and random bags on which both computations must agree.
It runs with ``python3 -m pytest model/test_model.py`` and needs NumPy and pytest.

``model/gen_cases.py`` writes ``tests/cases/model_case.hex`` from a fixed seed (2718).
The file is 32-bit hexadecimal words for ``$readmemh``, with comment lines between sections.

.. list-table::
   :header-rows: 1

   * - section
     - words
   * - header
     - magic 0x45425043, number of codebook entries, rows and bags, table base bits 31 to 0 and 39 to 32
   * - codebook entries
     - subspace and index (``CB_ADDR`` layout), dimensions 0 to 3, dimensions 4 to 7
   * - rows
     - row, read response (0 is OKAY), row word from bits 31 to 0 upwards
   * - bags
     - length, then row and 16-bit weight of each index
   * - results
     - 128 words a bag, subspace 0 dimension 0 first

The case has 34 bags and 3,001 indices over 160 rows, six of them error rows with responses 1, 2 and 3.
Its table base 0xFF_0000_0000 makes row 0xFFFFFFFF wrap modulo 2^40, and one bag of 1,103 indices on that row wraps the sum modulo 2^32.
The generated file must be committed together with any change of the generator or the model.

Testbench
---------

The testbench is ``tb/ebp_tb.sv``, which includes the package and the components from ``tb/``.
The design stands once, as ``dut``, with no parameter override.
``tb/files.f`` lists the RTL, the macro and cell models and the testbench in compile order for both simulators.

.. list-table::
   :header-rows: 1

   * - component
     - file
     - function
   * - package
     - ``ebp_tb_pkg.svh``
     - register map, state common to the components, the table in memory, the bag builder that computes expected results, register access tasks
   * - index source
     - ``ebp_tb_index_source.svh``
     - sends queued index words, holds ``idx_valid`` and ``idx_data`` until taken, counts indices and the measuring window, and can log the clock at which each index is taken
   * - pool monitor
     - ``ebp_tb_pool_monitor.svh``
     - drives ``pool_ready`` with a set duty or held low, and checks every beat taken
   * - AXI4 memory
     - ``ebp_tb_axi_memory.svh``
     - read slave with the table in memory, latency, reordering or returns in address order, error replies by address or for one read by its ID, returns held except for one chosen ID, ``axi_arready`` back-pressure and the drop of outstanding reads at core reset
   * - AHB-Lite master
     - ``ebp_tb_ahb_master.svh``
     - word transfers one at a time, and three special sequences (IDLE and BUSY, an address phase held by another slave, a write and read pipelined)
   * - top
     - ``ebp_tb.sv``
     - clocks, resets, the design, port and protocol checks, the software sequence and the runs

Functions that many runs call are static methods of two classes in the package, because Verilator otherwise copies a function into every caller and the bench no longer compiles in reasonable time.
For the same reason the bus is driven by one process that serves requests.

Clocks and sampling
~~~~~~~~~~~~~~~~~~~

``core_clk`` takes its period from ``+period_ns``, split into whole picoseconds (416 ps high and 417 ps low at 0.833 ns, 468 and 469 ps at release 1.3's 0.937 ns).
``ahb_hclk`` runs at 2.5 ns and starts 0.313 ns late, so that its edges drift against ``core_clk`` and meet it at every phase over a run.
A run can also place the next rising edge of ``ahb_hclk`` at a set delay after a rising edge of ``core_clk``.
The low phase before that edge is then stretched by up to two core periods, never shortened, and the clock keeps its 2.5 ns period from that edge on.
Inputs are driven 0.1 ns after a ``core_clk`` edge and 0.3 ns after an ``ahb_hclk`` edge.
Outputs are sampled at the edge itself, before the design's registers update, which both simulators give.

Table and expected results
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table in memory is a function of the byte address, so a change of the table base gives new row contents without storing a table.
A row word is a hash of its address, and the code of subspace ``s`` is taken from ``code_count[s]`` codes starting at ``code_first[s]``.
Only these codes are loaded into the codebooks, 16 a subspace in most runs, spread over the code space so that every slice sees codes in several groups of 16 bins.
Rows with given codes (code ``c``, code ``d``, code ``c+1`` in the same count word as ``c``, or any list) are stored by address and take precedence.
Error replies are set for each address, with ``axi_rresp`` 1, 2 or 3 and zero data, or for one read by its ID, with ``axi_rresp`` 2.
An index whose own read is to be answered by ID is staged as an error index, and adds nothing.

The bag builder adds each index's weight into 16 x 256 count bins of 32 bits, skipping error rows, and when the bag is closed multiplies every non-zero bin by its centroid, modulo 2^32.
It queues the bag's sixteen expected beats and its index words together, so the pool monitor checks the bags in the order they were given.
Because a row that only ever gets error replies is never cached, its outcome does not depend on the cache, and because the table never changes under a fixed base, no other result does either.

Software sequence
~~~~~~~~~~~~~~~~~

Every test asserts ``core_rst_n`` 1 ns after its start, then holds ``ahb_hresetn`` low for four cycles of ``ahb_hclk``, and releases ``core_rst_n`` 40 cycles of ``core_clk`` after that.
Software then polls ``SYS.core_ready``, waits for ``STATUS.invalidating`` to clear, loads the codebook entries the run uses through ``CB_ADDR``, ``CB_DATA_LO`` and ``CB_DATA_HI`` (one ``CB_ADDR`` write a subspace, then auto-increment), writes the table base and sets ``CTRL.run``.
A base write clears the cache and makes the engine busy for 256 cycles, and a second base write in that time gets ERROR.
Software therefore writes ``BASE_HI`` only when it changes, waits for ``STATUS.invalidating`` to clear, then writes ``BASE_LO`` and waits again.
After a core reset the configuration is written again, but the codebooks are kept.

Checks in every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - ``pool_*``
     - every beat taken equals the expected beat, ``pool_last`` is high on beat 15 only, no beat comes without an expected bag, ``pool_valid``, ``pool_data`` and ``pool_last`` hold until taken
   * - ``idx_ready``, ``pool_valid``
     - change only at a ``core_clk`` edge; after a core reset both are low from the third edge after ``core_rst_n`` falls, ``idx_ready`` until ``CTRL.run`` is set and ``pool_valid`` until an index is taken; ``idx_ready`` is low from four cycles after a write clears ``CTRL.run``
   * - ``axi_ar*``
     - ``axi_arlen`` 0, ``axi_arsize`` 4, ``axi_arburst`` 1, 16-byte aligned address of a row sent since the last base change, ``axi_arid`` not in use, at most 64 reads outstanding, address and ID held until ``axi_arready``
   * - ``axi_arvalid``, ``axi_rready``
     - low 1 ps after ``core_rst_n`` falls and until two edges after it rises
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - OKAY with no wait outside a data phase, ERROR always two cycles, and the response each transfer expects
   * - control outputs
     - never unknown once reset has acted (four-state simulation)
   * - ``scan_en``, ``test_mode``
     - 0 at every ``core_clk`` edge and at every change, by an assertion, because the layout times paths from both as multicycle on the ground that they are constant in ``func``
   * - end of each test
     - no expected beat left over, and where no core reset followed the test's power-on reset, ``HITS``, ``MISSES`` and ``BAGS`` equal the testbench's counts since the release of that reset

Nothing is judged before the first core reset has acted.
The index source, the pool monitor and the AXI4 memory start at the fourth ``core_clk`` edge after ``core_rst_n`` first falls, which shows the ports after the third edge, and until then they drive ``idx_valid``, ``pool_ready``, ``axi_arready`` and ``axi_rvalid`` low.
The AHB-Lite checks start after the first ``ahb_hresetn`` pulse.
The design may therefore start from any state, as in gate-level simulation, where registers, memories and the testbench's own uninitialised variables start at all ones or at random.
Every testbench variable that is read before it is written has an initial value in its declaration, the codebook shadow and the count bins included.

A failure prints a line beginning ``BENCH FAIL``, and the run stops after 20 of them.
A run ends with ``BENCH PASS`` only when nothing failed.
A watchdog of 100 to 200 us of simulated time from the start of each test, set by the test, ends a run that hangs.

Runs
----

Each run is selected by ``+test=NAME``, and ``+test=A,B`` runs test A and then test B.
Each test of such a run starts from the testbench's initial settings, tables and random state and from its own power-on reset, and the end-of-test checks follow each test.
Because the sign-off takes at most twelve runs, ``stop`` runs behind ``registers`` and ``miss_runs`` behind ``rate_1024``.
The table gives the twelve runs of the sign-off's list, what each does and which case of the design review or rule of the chapter Interface it covers.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does and checks
     - covers
   * - ``test=workload``
     - Warms 768 rows, then three back-to-back bags of 2,048, 4,096 and 3,072 indices. Of these, 215, 430 and 322 (10.5%) are placed at random in their bags and are new rows that map only to the other 256 cache lines, so the warm rows are never evicted, and the rest are warm rows. Memory latency is 64 to 80 cycles with returns reordered. Prints the figures below and checks the hit rate and the counters.
     - throughput requirement, DR-04; activity for power
   * - ``test=rate_1024,miss_runs``
     - ``rate_1024`` loads all 256 codes of every subspace and warms all 1,024 cache lines, then five back-to-back bags of 1,024 hits, so each slice drains about 1,000 bins a bag. Prints the rate and checks that no index missed.

       ``miss_runs`` warms 512 rows on cache lines 0 to 511, then three back-to-back bags of 3,840 indices. Index ``i`` of a bag is a new row on lines 512 to 1,023 when ``i mod 10N < N`` and a warm row otherwise, so the misses come in runs of ``N`` and exactly 90% of the indices hit. The memory raises ``axi_rvalid`` exactly 64 cycles after the address handshake and returns in address order, with ``axi_arready`` and ``pool_ready`` high. ``N`` is 32, 64 and 128 in turn, each from its own power-on reset (``+miss_run=N`` runs one). Prints the figures of each length and fails below 0.95 index a clock.
     - DR-04, throughput requirement with the misses in runs
   * - ``test=forward``
     - Rows of code ``c``, ``d`` and ``c+1`` in four banks, cached. Pairs and triples on one code (``c c``, ``c d c``, ``c c+1 c``, ``d c d``) with 0 to 3 misses between them, in consecutive bags of alternating banks; misses of one bag returning among the hits of the next; 24 one-index bags; bags whose last index has code ``c``, the lowest touched, so it is the first bin drained; a random mixture. Checks that the cached rows were read once only.
     - DR-01, DR-02, two updates to one bin
   * - ``test=order``
     - Loads 64 codes a subspace in slice 0, 16 in slices 1 and 2 and all 256 in slice 3. Bag N a miss then a hit, bag N+1 one hit, six one-index bags behind, with bag N in either bank; at most four indices of the bags behind may be taken before bag N's read returns. A row looked up again while its read is in flight, in one bag and in the next (each must read twice), and two reads of one row returned in the opposite order. A one-index bag whose read is held 150 cycles, with ``pool_valid`` low until the return. Three one-index hit bags offered after a drain, the first in bank 0 and then in bank 1, which must be taken on consecutive clocks. Six bags of 200 distinct codes a subspace in slice 3, or 64 in slice 0, with 1 to 3 codes a subspace in the other slices, each followed by one to three one-index bags, all hits. A miss followed by a stream of lookups in its cache bank on every clock, four times with latencies of 12 to 33 cycles, after which the row is looked up again (at least one of the four fills must have been dropped, and the row read again). A miss followed by 120 hits on consecutive clocks, so that its return waits more than 64 cycles for a slot. 40 bags with returns reordered over 120 cycles and ``axi_rlast`` random.
     - DR-03, R2-1, lookup of a row in flight, second miss to one row, lookup and fill on one bank, return waiting 64 cycles, bag order
   * - ``test=axi_error``
     - Error replies with ``axi_rresp`` 2, 3 and 1 add nothing, bags of error rows alone still end, an error row is read again at every lookup, and the same row with an OKAY reply is then cached and pooled. ``STATUS.axi_error`` is sticky, ignores writes of 0 and of other bits, and clears on a write of 1. A one-index bag answered with SLVERR pools zeros, and the same row in the next one-index bag misses again (``MISSES`` up by one each time) and is pooled from its OKAY reply. A row looked up twice in one bag, with one of its two reads answered with an error while the other is held, and a one-index bag that misses offered in the clock after that return. A mixture of error rows, hits and misses.
     - DR-09, error rule
   * - ``test=core_reset``
     - Three core resets of 16 cycles in mid-traffic, each followed by an index and a ``SYS`` read in the first cycle after release, and a check of the reset values. Bags 0, 1 and 2 after the first reset are one-index bags offered back to back, all misses because the tags were cleared. A reset with 64 reads outstanding, after which ``STATUS`` must read 0x1 once the tags are cleared, a write of ``CTRL.invalidate`` must get OKAY, and misses must use all 64 IDs. A reset in the middle of a bag in bank 0 and in bank 1, each followed by a one-index bag in that bank. Nine resets of 64 cycles, each falling 2 to 26 ns after a ``STATUS`` read has started, so that the read is in the crossing at every stage when the core enters reset; the read must end with OKAY or ERROR. ``SYS``, ``STATUS`` and ``CTRL`` transfers then run across both edges of the reset: ``SYS.core_ready`` must read 0 within three ``ahb_hclk`` cycles after the fifth ``core_clk`` edge, and a core register transfer between two reads of 0 must get ERROR.
     - DR-06, DR-07, DR-08, R2-3, core reset rules
   * - ``test=ahb_reset``
     - With traffic running, an AHB reset of two cycles asserted at every cycle of a ``CB_ADDR`` write, a ``HITS`` read and a ``CTRL`` write, from the address phase to two cycles past the end of the transfer. Each is followed by a transfer in the first cycle after release, which must be OKAY and read the old or the new ``CB_ADDR`` (or ``ID``), with at least seven wait states for ``CB_ADDR`` and none for ``ID``. The engine must keep running, with ``CTRL`` and ``BASE_LO`` kept.
     - DR-07, AHB reset rules
   * - ``test=both_resets``
     - Six rounds of traffic with AHB reads running, then both resets at their minimum length, started at random points up to three ``ahb_hclk`` cycles apart, a ``STATUS`` read in the first cycle after the AHB reset (ERROR while the core is still in reset), then restart and normal traffic.
     - DR-07, resets together
   * - ``test=pressure``
     - ``pool_ready`` held low for 3,500 cycles with ten bags queued (``idx_ready`` must stay low and no index be taken once both banks are full), then 25% duty; ``pool_ready`` toggled at random points of the beats; 200 misses with 600 to 700 cycles of latency (exactly 64 reads outstanding at most); with the miss table full, each of the 64 entries freed alone, which the next waiting miss must take with that ``axi_arid``; 56 misses into the empty table, which must take IDs 0 to 55 in order, then each of these entries freed alone while entries 56 to 63 are free, which the next miss must take, so that each entry is once the only free one of its group of eight; ``axi_arready`` high 15% of the time.
     - ``pool_ready`` low during a drain, miss table full, lowest free entry
   * - ``test=registers,stop``
     - ``registers`` checks ``ID``, ``SYS`` and ERROR for core registers while only the AHB side is out of reset; reset values with ``STATUS`` 0x2 during the tag clear; ERROR for sizes other than 2, unaligned and unmapped offsets, writes to read-only registers; unused bits; offsets decoded from ``ahb_haddr[11:0]`` only; IDLE and BUSY; an address phase held by another slave taken once; a pipelined write and read; ``CB_ADDR`` auto-increment with carry from index 255 and wrap from subspace 15; ``CB_DATA_LO`` held across a ``CB_ADDR`` write and not changed by refused writes; ERROR and no effect for ``BASE_*``, ``CB_DATA_*`` and ``CTRL.invalidate`` while running, with a bag open and with a read outstanding; ``CTRL.invalidate``; a base change with rows cached under the old base, and a row address that wraps modulo 2^40. Every codebook entry written is then pooled.

       ``stop`` warms four rows on cache lines 0 to 3, then offers 30 one-index bags of them with ``idx_valid`` and ``pool_ready`` high on every clock, so that from the third bag on each index waits in the input buffer for the bank of the bag two before it. ``CTRL.run`` is cleared 20 cycles after the first index is taken. Every bag whose last index was taken must be returned with its result, ``HITS``, ``MISSES`` and ``BAGS`` must count every index and bag taken, and ``STATUS.idle`` must read 1 within 5,000 cycles. ``CTRL.run`` is then set again and the other bags must follow. The same with 30 three-index bags, where the stop falls inside a bag, so ``STATUS.idle`` must read 0 once the bags taken have been returned.
     - R2-2, register map, codebook load, index stream stopped and idle
   * - ``test=model_case``
     - Replays ``tests/cases/model_case.hex`` with gaps in the index stream on 20% of cycles. The testbench's own rule must give the model's results for every bag, and the design must pool them.
     - the model against the testbench and the design
   * - ``test=reset_phase``
     - The AHB reset alone, and both resets together, in every cycle of a register transfer at eight phases of ``ahb_hclk`` against ``core_clk`` (see Reset phase).
     - DR-07, AHB reset and core reset rules, register crossing

Reset phase
~~~~~~~~~~~

``test=ahb_reset`` and ``test=both_resets`` leave the phase of ``ahb_hclk`` against ``core_clk`` to the run.
``test=reset_phase`` sets it before every transfer that a reset cuts, at the rising edge of ``ahb_hclk`` one cycle before the address phase, and checks the delay at that edge.
Step ``j`` of eight places that edge ``(2j + 1)/16`` of a core period after a rising edge of ``core_clk``, which is 52, 156, 260, 364, 469, 573, 677 and 781 ps at 0.833 ns.
The half step keeps the two clocks from sharing an edge over the transfer, where the order of the two edges would be left to the simulator.
From that edge on both clocks keep their periods, so every cycle of the transfer meets ``core_clk`` at the eight phases, 104 ps apart.
This moves the rise and fall of the request against the ``core_clk`` edges that sample it, and the rise and fall of the acknowledge against the ``ahb_hclk`` edges that sample it.

Cycle 0 is the address phase.
In this run a core register write takes five wait states (cycles 1 to 5) and ends in cycle 6, and a read four or five, by phase.
Cycles 7 to 10 cover the return of the handshake to rest.
A trace of the request and acknowledge in a scratch copy of the testbench showed the acknowledge low again on the AHB side from cycle 8 or 9, by phase.

.. list-table::
   :header-rows: 1

   * - reset
     - transfers cut
     - cycles
     - phases
     - resets
     - checks
   * - ``ahb_hresetn``, two cycles, with traffic running
     - ``CB_ADDR`` write, ``HITS`` read, ``CTRL`` write
     - 0 to 10
     - 8
     - 264
     - as ``test=ahb_reset``, and at least 100 bags pooled meanwhile
   * - ``ahb_hresetn`` for two cycles and ``core_rst_n`` for 16, asserted together
     - ``STATUS`` read, ``CB_ADDR`` write
     - 0 to 10
     - 8
     - 176
     - a ``STATUS`` read in the first cycle after the AHB reset must end, and not with OKAY while ``core_rst_n`` is low; once ``SYS.core_ready`` reads 1, ``CB_ADDR`` and ``CTRL`` read 0, so a write cut by the resets never lands after the core reset; a restart and three bags after each phase

Both resets are asserted 0.3 ns after an ``ahb_hclk`` edge, so the fall of ``core_rst_n`` also moves across the core period with the phase.
The run takes 57 us of simulated time.

Cases of the protocol model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chapter Protocol model (section Testbench cases) gives seven directed cases.
Each is placed in a run as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - case
     - run
     - how it is driven and checked
   * - early end
     - ``test=order``
     - One-index bag that misses, its read held 150 cycles. ``pool_valid`` must be low on every clock until the return, and the bag is then checked against the row's weighted centroids.
   * - reads dropped by a core reset
     - ``test=core_reset``
     - 64 reads outstanding, a core reset of 16 cycles, and the memory drops the reads. After the tag clear ``STATUS`` must read 0x1 and a write of ``CTRL.invalidate`` must get OKAY. Bags of 80 misses then use every ``arid`` and are checked.
   * - error return and the cache
     - ``test=axi_error``
     - One-index bag answered with SLVERR and zero data pools zeros, ``STATUS.axi_error`` reads 1 and ``MISSES`` goes up by one. The same row in a second one-index bag is read again, ``MISSES`` goes up by one more, and its OKAY reply is pooled.
   * - return followed at once by a miss
     - ``test=axi_error``
     - A row twice in one bag, both reads held. One read, the first or the second in two variants, is returned alone with an error, and a one-index bag that misses is offered in the next clock. Both bags must be right.
   * - younger bag held behind an older miss
     - ``test=order``
     - Bag N a miss then a hit, its read held 64 to 96 cycles, bag N+1 one hit, six one-index bags behind. At most four indices of bag N+2 and later may be taken before bag N's read returns, and the bags must pool in order.
   * - fill dropped by a lookup
     - ``test=order``
     - A miss, then 62 to 83 lookups in its cache bank on every clock, hits with one miss in nine. The row is then looked up again. Results must be right, and the row must have been read again after at least one of the four rounds.
   * - second miss to a row in flight
     - ``test=order``
     - A row twice in one bag, both before the first read returns, and the second read returned first. Two reads must be issued, with ``arid`` values that are not in use at once, and the bag must count the row twice.

The port cannot show when a return enters the update register, so the fill case counts a round only when the row is read again.
All four rounds did so in ``test=order`` (the run prints ``bench: 4 of 4 fills met a lookup in their bank and were read again``).

Stop and runs of misses
~~~~~~~~~~~~~~~~~~~~~~~

``stop`` and ``miss_runs`` fail on the release 1.4 RTL and pass on the release 1.5 RTL.
The figures below are the same in Verilator and in the simulator, and at ``LANES`` 8 and 16.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.4 RTL
     - the release 1.5 RTL
   * - ``stop``, one-index bags
     - 7 indices and 7 bags taken before ``idx_ready`` fell, 3 bags returned, ``STATUS`` 0x0 after 5,000 cycles, ``HITS`` 3 and ``BAGS`` 4 against 7 and 8
     - 7 bags returned, ``STATUS`` 0x1 after 126 cycles
   * - ``stop``, three-index bags
     - 13 indices and 4 bags taken, 3 bags returned, ``HITS`` and ``BAGS`` four and one short
     - 4 bags returned, ``STATUS`` 0x0 with the bag open after 63 cycles
   * - ``miss_runs``, ``N`` = 32
     - 0.9469 index a clock, memory latency 98.00 cycles
     - 0.9907, 172.71 cycles
   * - ``miss_runs``, ``N`` = 64
     - 0.9171, 199.12 cycles
     - 0.9743, 436.42 cycles
   * - ``miss_runs``, ``N`` = 128
     - 0.9441, 131.56 cycles
     - 0.9735, 401.41 cycles

The four indices taken but not returned after the one-index stop were not counted in ``HITS`` either, and their bags came out only after the restart, before the three-index stop began.
Each miss run has 1,152 misses in 11,520 indices (90.00% hits) and every result was right.
The memory offers each return exactly 64 cycles after its address handshake and holds it while ``axi_rready`` is low, so the latency above the 64 cycles comes from ``axi_rready`` held low.
A probe in a copy of the testbench found every return of the run at ``N`` = 64 in the order of its address handshake.

The sign-off's design and bench checks of ``ebp_top`` (``--only design,bench``) were run with the twelve runs of the list.
On the release 1.4 RTL exactly ``test=rate_1024,miss_runs`` and ``test=registers,stop`` failed, with the figures above.
On the release 1.5 RTL all twelve passed.
The release runs of release 1.5 ran the gate-level, coverage and mutant checks of every level with them (run record Release 1.5).

The checks that pass on release 1.4 were seen to fail in a copy of the testbench on that RTL: ``STATUS.idle`` expected with the bag open, one index fewer counted as taken, 31 bags expected after the restart, 11,519 indices expected, and a bar of 0.98 against its 0.9743.
With the counts not restarted at a test's power-on reset, a copy of the testbench failed the end-of-test counter check after each miss-run length in ``test=rate_1024,miss_runs`` (``register 028 reads 00000680, expected 00000a80``), so the check does run after the second test of a run.

Figures
-------

The workload run prints ``FIGURE indices_per_clock``, the indices taken over the ``core_clk`` cycles from the first to the last index taken of the three measured bags; ``FIGURE hit_percent``, from the reads against the indices of those bags; and ``FIGURE memory_latency_cycles``, the mean number of cycles from the read address handshake to the data handshake.
It also prints ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``, the times of the first and last measured index, as a window for power.
The rate run prints ``FIGURE rate_1024`` in the same way.
``miss_runs`` prints ``FIGURE miss_runs_N_indices_per_clock``, ``miss_runs_N_hit_percent`` and ``miss_runs_N_memory_latency_cycles`` for each length ``N``, under names of their own because the sign-off takes each of the workload's figures from the workload run and gathers its minimum and maximum over every run that prints it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - indices per clock, 2,048 to 4,096 indices, 89.5% hits
     - 1.0000
     - ``test=workload``
   * - hit percent
     - 89.51
     - ``test=workload``
   * - memory latency, cycles
     - 71.84
     - ``test=workload``
   * - indices per clock, back-to-back 1,024-index bags
     - 1.0000
     - ``test=rate_1024``

The values are from Verilator on the RTL, as the sign-off bench check recorded them.
The four-state simulator, whose processes draw random numbers in another order, gave 0.9997, 89.51, 72.03 and 1.0000.
The hit percent is the same in both because the count of new rows in each bag is fixed.
The gate-level results under Running were made with eleven runs, before the workload run took its new rows by count and before ``test=reset_phase`` was added, and have not been run again since.

Running
-------

The sign-off command builds the testbench with Verilator (``--binary --timing``) from the project's root and runs each entry of the design's plusargs with ``+period_ns=0.833`` appended.
By hand::

    verilator --binary --timing -Wno-fatal --top-module ebp_tb -f tb/files.f -Mdir build/tb/vl -o Vebp_tb
    build/tb/vl/Vebp_tb +test=workload +period_ns=0.833

The build takes about 20 s on four threads (``-j 4``).
The sign-off asks for all runs together to stay under 40 s, since its gate-level and mutant checks repeat them many times.
In the sign-off bench checks of ``ebp_top`` with ``stop`` and ``miss_runs`` in the list, the twelve runs took 16.8 s together on the release 1.4 RTL and 14.8 s on the release 1.5 RTL, on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.4 RTL, s
     - with the stop and return changes, s
   * - ``test=rate_1024,miss_runs``
     - 7.25
     - 6.29
   * - ``test=order``
     - 1.96
     - 1.98
   * - ``test=registers,stop``
     - 1.54
     - 1.05
   * - ``test=reset_phase``
     - 1.44
     - 1.28
   * - the other eight
     - 4.61
     - 4.24

``rate_1024`` spends most of its time loading 4,096 centroids, and each miss-run length takes about as long as the workload.
The times vary with the load, and the twelve runs before ``stop`` and ``miss_runs`` were added took 5.7 s to 9.3 s in earlier checks.
The same file list runs in the project's four-state simulator (see tools/).

``make bench-lanes8`` runs ``test=stop``, ``test=miss_runs`` (all three lengths) and ``test=workload`` in the simulator on a copy of the package with ``LANES`` 8 and a copy of the file list, both written to ``build/lanes8/``.
It fails if any run fails, and because the simulator's exit status shows only ``$error`` and failed checks, a run passes only when its last line is ``BENCH PASS`` and no ``BENCH FAIL`` line was printed.
Any other value works the same way (``make bench-lanes16`` runs the design's value), and ``LANES_RTL`` and ``LANES_BUILD`` name other RTL and build folders.
On the release 1.4 RTL it fails ``stop`` and ``miss_runs``, and the workload passes at 0.9999 index a clock, 89.51% hits and a memory latency of 72.06 cycles.
On the release 1.5 RTL all three pass, with the workload's figures unchanged.

A testbench check is seen to fail by corrupting a copy of the testbench: a wrong centroid in the expected results, one flipped bit in a read reply, error rows counted as OKAY, and the close of ``idx_ready`` expected one edge early each gave ``BENCH FAIL`` lines in the run that covers them.
In the same way, ``scan_en`` driven high for 2 ns and ``test_mode`` for 0.5 ns in ``test=axi_error`` each failed the assertion, a bound of three indices behind bag N in ``test=order`` failed with four taken, and a spacing of two clocks for the one-index bags failed with one.
The checks added with ``test=reset_phase`` and the lowest-entry case failed in the same way: an expected ``ahb_hclk`` phase 0.1 ns late, a bound of 20 wait states after an AHB reset (11 were seen), and a first ID of 1 into the empty miss table, each in a copy of the testbench. A copy of the RTL whose ``CB_ADDR`` register lost its core reset failed ``test=reset_phase`` with ``register 018 reads 00000767, expected 00000000``.
The testbench before the start-state change failed every run from an all-ones start on the RTL (``+verilator+rand+reset+1``) with ``BENCH FAIL at 1.406 ns: pooled beat with no bag expected (beat 0)``, as gate-level simulation had shown, and it now passes every run from all ones and from random starts.

The sign-off gate-level check runs every run with a partition's synthesized netlist and then its final netlist in place of its instance, from three random starts and from all ones.
With the eleven runs of that time all 22 items passed for ``ebp_slice`` (instance ``dut.u_slice_0``, 252 s on four threads) and for ``ebp_frontend`` (instance ``dut.u_frontend``, 91 s).

The sign-off checks of ``ebp_top`` were run with this testbench for the lock, design, bench and coverage items, and all passed, as did the lock, design and bench items of ``ebp_slice`` and ``ebp_frontend``.
The coverage check on the RTL reached every line (789) and every branch (311) with the twelve runs.
The ``else`` of the age counter in the update merge, a return that has waited 64 cycles with a hit in the same cycle, was reached only by chance in the workload run before that run took its new rows by count, and is now driven in ``test=order``.

Mutants
~~~~~~~

The sign-off mutant check of ``ebp_top`` was run again with this testbench (501 s on four threads).
It caught 49 of the 50 mutants drawn, 30 of 30 over all modules and 19 of 20 in control logic, and two more were proved equivalent and one set aside.

Mutant 4, ``candidates[4]`` stuck at 0 in the grouped search of the miss table (``group_any[0]``), survived the run before.
Under it, entry 4 is passed over when it is the only free entry of entries 0 to 7 and a higher entry is free, so only the ``axi_arid`` of the next miss changes.
``test=pressure`` now drives that state for every entry below 56 and requires the lowest free entry, and it catches the mutant (``miss entry 4 was the lowest free, but the next read took arid 56``).

Mutant 106, the miss table's all-free flag stuck at 1, survives, and is listed here as a survivor that the ports cannot show.
The flag is used only in ``STATUS.idle``, which also refuses the writes that need the engine idle, and there it is ANDed with the term that both banks are free.
A miss table entry belongs to an index of an open bag, and the bag's bank is busy from its first index until the bank's ``bank_free`` pulse.
A bag ends only when none of its reads is outstanding, and its entries are freed by then, and the slices pulse ``bank_free`` only after they have drained the ended bag.
So every entry is free whenever both banks are free, and the flag never decides ``STATUS.idle``.
A probe in a scratch copy of the testbench counted, over the twelve runs, 77,057 cycles with an entry in use and none with both banks free, no index at the head of the input and no clear running.
An assertion on the flag itself would have to reach inside the design, which the sign-off's bench rules exclude, and the mutant check simulates a flattened netlist in which the front-end's hierarchy does not exist.
The mutant is not proved equivalent, because the sign-off's proof ended undecided at its time limit.

In release 1.3 the same mutant is numbered 107, and the macro clock gates add a second survivor, 109, the reset term of the read-clock gate of one bin bank (``u_slice_3``, subspace 1, bank 1) stuck at 1.
The gate then passes every clock edge, so the bank is clocked while it is not selected and reads nothing (``ren_in`` low), which changes only the power.
No port can show it, because the bank's output is used only after a selected read, and the simulator runs with two states, so the model's unknown word on an unselected read does not reach an output either.
The sign-off's bench is held unchanged in this release, and a further bench of the sign-off may not reach inside the design, so the mutant stays a survivor of the sign-off's check.
The own check ``clock_gates`` (``scripts/rtl_check.py``, in ``make checks-rtl``) covers it instead: it runs a short workload on the top's RTL and counts, for each of the 90 gated macro clocks, the clock's rising edges against the cycles in which the macro is selected, after reset and with ``scan_en`` low.
It fails on an edge without a select, a selected cycle without exactly one edge, or a gate never selected, and a patch that opens that one read gate (``tests/cases/clock_gate_open.patch``) makes it fail with 7,089 extra edges.
It runs one seed and leaves scan and the registers' own gates out.

The release runs of the slice and the front-end draw their own mutants over the same RTL.
The slice's run caught 29 of 30 over all modules and 20 of 20 in control logic, and its survivor (number 11) is ``upd_bank`` of subspace 0 stuck at 1 in the select of subspace 1's bank 1 read clock: that bank is then clocked and read on every update, of either bank, and nothing uses its word, which again changes only the power, so no port shows it.
The own check ``clock_gates`` first missed it, because the select and the clock still agree.
It now also requires that a bin bank's read is selected only in a cycle with a drain read of that bank or an update to it (figure ``unrequested_selects``, 0 on the release RTL), and a patch that reads bank 1 of subspace 1 on every update (``tests/cases/bank_read_any_update.patch``) makes it fail at 4 gates with 32 such selects.
The mutant stays a survivor of the sign-off's check, whose benches may not reach inside the design.
The front-end's run caught 29 of 30 and 19 of 20, and both of its survivors lie in the update merge's age limit (chapter Interface, Where requests meet): number 22 restarts the wait count of a waiting return at 2 instead of 0, and number 104 never closes the input by age, only by a full return queue.
A close shows at ``idx_ready`` only while the input buffer is full, and the testbench never holds a return or a bag end waiting for 64 cycles under an unbroken hit stream with the buffer full, so neither change reaches a port in its runs.
In the release 1.5 runs the front-end's survivors are number 22 again and number 91, ``close_next`` stuck at 0, which never closes the input: returns then wait for free slots alone, so the results stay right and only the time of a bag's end moves. The top's survivors are the all-free flag above (106) and the read-clock gate's reset term (108), and the slice's is number 11, as before.

The extra bench ``tests/merge_age/ebp_merge_age_tb.sv`` (an ``[[extra_bench]]`` of signoff/ebp_frontend.toml, runs ``+ar_delay=0`` and ``+ar_delay=40``) answers them at the top's ports.
It warms eight rows, makes a long bag wait for a bank behind two short ones so that the buffer fills, and then holds ``idx_valid`` high for about 2,500 cycles with a miss every 150 or 300 cycles: three returns inside a bag, three returns of a bag's last index, and two error returns whose bag end then waits for a slot of its own.
Each must close the input (``idx_ready`` low for exactly one cycle) within 73 cycles of its R beat, which is 64 cycles of waiting, 5 cycles of pin registers and stages E0 to E3, and 4 of margin.
The close must also come exactly 70 cycles after the R beat for all six returns, in both runs; 70 is the design's measured figure (about 4 edges from the R beat to the update register, 64 of waiting, 3 from the index register to the update register, and one less because ``idx_ready`` falls a cycle ahead), so a change of the merge pipeline must renew it.
The pooled results, the ``MISSES`` count and ``STATUS.axi_error`` are checked as well.
Each check was seen to fail in a copy of the bench with its expected value off by one (70 taken as 69 and as 71, the bound shortened, and each count), and a short watchdog fired.
With the extra bench, ``signoff run signoff/ebp_frontend.toml --only bench,mutants -j 4`` caught 30 of 30 and 20 of 20: mutant 22 closes the input after 72 cycles, and mutant 104 does not close it within 73.
A release run does not count an extra bench, so the release figures stay at 29 of 30 and 19 of 20 with the two survivors.
The sign-off's bench check runs only the testbench of the design, and the mutant check runs the extra bench with no mutant first, so ``make bench-ebp_frontend``, which CI runs, includes the front-end's mutant check.
The testbench's AXI4 memory raises ``axi_arready`` whether or not ``axi_arvalid`` is high, so a read address register slice whose empty output register loaded only on ``axi_arready`` would pass every run, although a memory that raises ``axi_arready`` only while ``axi_arvalid`` is high (which AXI4 allows) would then receive no read.
The extra bench ``tests/read_ready/ebp_read_ready_tb.sv`` (an ``[[extra_bench]]`` of signoff/ebp_top.toml) was written from the chapter Interface alone and drives such a memory.
Its ready rises a fixed number of cycles after ``axi_arvalid`` (``+ar_delay=0`` and ``+ar_delay=1``) or after a further 0 to 6 cycles drawn for each read (``+ar_delay=0 +ar_spread=6``).
Every index of the bench uses a row new to the cache, so each one misses: four one-index bags that each meet an empty register slice, bags of 40 and 100 indices back to back (more than the miss table holds), and 16 rows near 2^32 with a table base of ``0xF812345670`` so that the address wraps modulo 2^40, 180 misses in all.
At the ports it checks that each miss's read is taken exactly once at ``table_base + 16 * row`` with length 0, size 4 and INCR, that no ``arid`` is reused while its read is outstanding and no more than 64 reads are outstanding, that ``axi_arvalid``, ``axi_araddr`` and ``axi_arid`` hold while a read waits, that ``MISSES`` and ``HITS`` read 180 and 0, and that every pooled beat equals the sum that the bench computes.
The patch ``tests/cases/read_slice_ready_only.patch`` is a deliberate bug that loads the slice's output register only on ``axi_arready``.
On a patched copy of the tree the bench fails in all three runs, in Verilator at the first one-index bag (``16 pooled beats did not arrive``, since no read is presented) and in the simulator with 0 reads for 180 misses and 191 failures, while the release RTL passes all three in both, with 180 reads for 180 misses.
The sign-off's bench check runs only the testbench, so the extra bench runs in the sign-off only inside the top's mutant check, which was not run with it.

The run (``make bench-ebp_top`` on the release 1.3 RTL, 670 s on four threads) caught 30 of 30 over all modules and 18 of 20 in control logic, within both bars. Two more were proved equivalent, and five drawn mutants that change only a RAM's idle pins, unused reads or scan mode were set aside and drawn again.

Release 1.2
-----------

Release 1.2 serves narrow AHB reads (chapter Interface, AHB-Lite slave and registers).
Release 1.2 was made as a metal-only change of the release 1.1 top, with the RTL, testbench and model changes kept as patches beside the frozen sources.
From release 1.3 the sources carry the change, and the release 1.2 testbench is the one held unchanged for the power work of release 1.3.

The model gains the size rule of each release (``ahb_size_served``), the response of a transfer with the register map, the read-only registers and ``SYS.core_ready`` (``ahb_response``), and the value on a narrow read's byte lanes.
Its tests check the rule of 1.2 and of 1.1 against a table written from the chapter Interface, and one test shows that the table catches five wrong rules.

The sign-off takes at most twelve bench runs, and the design already has twelve, so the narrow-read checks run inside existing runs.

* ``test=registers`` sends every ``ahb_hsize`` at every alignment, as reads of ``ID`` and writes of ``CB_ADDR``, and checks each against the rule of 1.2; each write carries its own value, so only the served write may reach ``CB_ADDR``.
  It then reads every register as each of its four bytes and both halfwords, each against a word read of the same register started at the same phase of ``ahb_hclk`` against ``core_clk`` with the crossing at rest: the whole word, OKAY and the same wait states, and none for ``ID`` and ``SYS``.
  Narrow reads of unmapped offsets, and every refused size and alignment to ``CB_ADDR``, ``CTRL``, ``BASE_LO`` and ``ID``, read and write, must get the two-cycle ERROR with ``ahb_hrdata`` and the register unchanged.
  An AHB reset alone cuts a narrow read at each cycle of the crossing, and a narrow read follows in the first cycle after the reset; a core reset alone is held while ``SYS`` is read by byte and halfword, every narrow lane of every core register must get ERROR while ``SYS.core_ready`` reads 0, and a narrow read follows in the first cycle after the release.
  The same task also runs alone as ``+test=narrow_reads``, which is not in the sign-off's list.
* ``test=workload`` runs random AHB traffic through its measured window: reads of every served size at any lane, word writes of ``CB_ADDR``, refused sizes and alignments both ways (a refused write of 0 to ``CTRL`` would stop the engine), and narrow reads of unmapped offsets, each checked against the rule.
  The run fails with fewer than 100 transfers, 20 narrow reads or 20 refusals; it made 521, 191 and 189.
  The master draws this traffic from a random stream of its own, so the workload's other draws, and its figures, are those of release 1.1.

The patched testbench fails on the release 1.1 RTL in ``test=registers`` and ``test=workload`` (and in ``+test=narrow_reads``), and the frozen testbench fails on the patched RTL in ``test=registers`` (``read of ID with hsize 0: OKAY``), each as expected.
A copy of the model without the odd-halfword condition fails its rule test.

The figures of the release 1.2 bench, its coverage and its mutants are in runs/release-1.2.rst.

Where the chapter Interface leaves room on narrow reads, the testbench takes these readings.

* A refused size to a core-domain register is checked for its ERROR and the ERROR's two-cycle form, not for any wait states before it.
* Narrow and word reads of a core register are compared for wait states only when they start at the same phase of ``ahb_hclk`` with the crossing at rest.
* A narrow read at an offset from 0x030 to 0xFFF falls in the unmapped word range and gets ERROR.
* The first core-domain read after a core reset must end, and is required to be ERROR only if ``SYS`` still reads 0 after it, since the chapter does not bound when ``SYS.core_ready`` rises.

Decisions
---------

Where the chapter Interface leaves room, the testbench takes these readings.

* A port closed "from the third edge" is low as seen after that edge, and may close earlier. Indices and beats taken at the first three edges after ``core_rst_n`` falls are accepted by the testbench, and everything queued, open or partly returned is dropped when ``core_rst_n`` rises.
* The core domain enters reset at the fifth ``core_clk`` edge after ``core_rst_n`` falls, two edges after the ports close.
* ``SYS.core_ready`` describes the core domain only, so an AHB reset alone leaves core registers reachable, and a transfer in the first cycle after it must be OKAY.
* ``STATUS`` reads 0x2 while the tags are cleared after reset, as ``idle`` requires that no invalidation runs.
* ``BASE_HI`` and ``BASE_LO`` are written one at a time, each after the clear started by the other has finished.
* A ``CTRL`` write with ``invalidate`` set is refused whole while running, so ``run`` is not changed by it.
* ``CB_DATA_LO`` is held until ``CB_DATA_HI`` is written, also across a ``CB_ADDR`` write.
* An error reply carries zero data. ``axi_rresp`` 1 (EXOKAY) is an error, as any value other than 0 is.
* The memory latency is counted from the address handshake to the data handshake.
* ``idx_ready`` is high whenever ``CTRL.run`` is set, no clear runs and the input buffer has room, so three one-index bags offered after a drain are taken on consecutive clocks, and at most four indices are taken behind an index that waits for a bank.
* A word on ``idx_data`` when ``idx_ready`` falls has not been taken. The index source keeps it offered, and it is the first index taken after ``CTRL.run`` is set again.
* A bag whose last index was not taken before ``CTRL.run`` was cleared stays open, so ``STATUS.idle`` reads 0 until the restart.
* The 64-cycle memory latency of the throughput requirement is the time from the address handshake to ``axi_rvalid``, since the memory cannot return sooner than the design takes the data. A return held by ``axi_rready`` low holds the returns behind it, as on one AXI4 R channel, and the printed latency is still counted to the data handshake.
* A miss takes the lowest-numbered free entry of the miss table as its ``axi_arid``. The chapter Interface leaves the choice free, and the testbench holds the design to this rule so that the grouped search for a free entry is checked at the port.

Limits of the testbench
-----------------------

* The gaps of DR-01 are made at the index port. The update stream inside the design is not visible, and a return that takes a free slot can move a gap by a cycle.
* The memory drops outstanding reads at a core reset, as specified, so the design never sees a stale reply; ``test=core_reset`` checks the reuse of IDs, not a design that would survive such a reply.
* A lookup and a fill on one bank in one cycle cannot be seen at the ports. ``test=order`` drives lookups in the fill's bank on every clock and requires the row to miss again in at least one of four rounds, so a design that let returns wait until the lookups stop would fail it, although the chapter Interface leaves the order of hits and returns free.
* The bound of four indices taken behind a held bag comes from the input buffer of four indices. An index register in front of that buffer would take one more, and ``test=order`` would fail.
* Nothing is judged before the first core reset closes the ports, so an output that misbehaves from an unreset start is not seen.
* The slices' ``bank_free`` pulses are not visible at the ports. That the slices end their drains apart in ``test=order`` follows from the bins each touches, and the join is judged by the results and by the run not hanging.
* When an error return is followed at once by a miss, the port cannot show when the return has left the front-end, so only the results and the rule that an ``axi_arid`` is not reused while its read is outstanding at the port are checked.
* A count bin that wraps needs more than 65,536 full-scale weights on one code in one bag. Only the model's tests reach it; the runs wrap the products and sums modulo 2^32.
* Most runs load 16 codes a subspace, so a bag touches at most 16 bins a subspace. All 256 codes of every subspace are used only in ``test=rate_1024``, whose codebook load is 160 us of its 175 us, and ``test=order`` uses them in slice 3 only. The activity of ``test=workload`` therefore has fewer drain and codebook reads than uniform codes over 256 would give.
* The phase of ``ahb_hclk`` against ``core_clk`` is stepped only in ``test=reset_phase``, at eight points 117 ps apart. Elsewhere it is whatever the run reaches, and a core reset alone is not placed by phase.
* The scan ports are held at 0, and the scan chains are not exercised here.
* Each run uses one seed; ``+seed=N`` gives another.
* The three-index stop of ``test=stop`` falls inside a bag, so ``STATUS.idle`` rising after a stop is checked with one-index bags only.
* The extra bench's close delay of 70 cycles is a measured figure of the design; the chapter Interface gives only the 64 cycles of waiting, and its split of the other 6 cycles between stages was inferred from pooled-beat timing, not seen inside the design.
