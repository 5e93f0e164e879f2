Specification
=============

Sharjah-EBP is the embedding-bag pooling engine of a recommendation inference accelerator.
Table rows are product-quantized into sixteen 8-bit codes, and the engine returns, for every bag of weighted row indices, the weighted sum of the bag's reconstructed rows as 128 INT32 values.
It is built in ASAP7 at 1.2 GHz as one top level with two hardened partitions, a front-end and a slice, and the slice layout is placed four times.
Releases up to 1.3 ran at 1.067 GHz, and from release 1.4 the design is the 1.2 GHz speed grade.
The chip carries two engines.

What is seen at the ports and registers, and the outcome wherever requests meet, is given in the chapter Interface.
This chapter gives the structure, the pipeline, the floorplan, the clocking and the budgets, with the main sizes derived.

Pooling by counting
-------------------

For each subspace, the weights of a bag's indices are added into one 32-bit count bin for each of the 256 codes.
When the bag ends, each touched bin is multiplied by the eight values of its centroid and the products are summed.
Because the result does not depend on the order of the indices, a cache miss may return after later hits, and misses retire out of order.

The count update is a read-modify-write at one update a subspace a clock.
Counting replaces 16 centroid lookups and 128 multiply-adds an index by 16 additions, and moves the multiplies to the drain, which visits at most 256 bins a subspace whatever the bag's length.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
     - planned cells
     - macros
   * - top
     - ``ebp_top``
     - AHB-Lite slave, register block, register crossing, reset control, broadcast station, bank release join, gather, read address register slice (from release 1.4), port buffers
     - 10,000
     - none of its own
   * - front-end
     - ``ebp_frontend``
     - index input, cache lookup, miss table, AXI4 read master, update merge, bag control, invalidation
     - 18,000
     - 4 ``fakeram_256x128`` (data), 4 ``fakeram7_256x32`` (tags), 1 ``fakeregfile_64x64`` (miss table)
   * - slice, four times
     - ``ebp_slice``
     - four count pipelines with touched maps, drain, reconstruction lanes, codebooks, result buffer
     - 24,000
     - 8 ``fakeregfile_128x64`` (bins), 4 ``fakeram_256x64`` (codebooks)

The engine is planned at 10,000 + 18,000 + 4 x 24,000 = 124,000 cells and 9 + 4 x 12 = 57 macros.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - count bank
     - 128 words of 64 bits
     - 256 bins of 32 bits, two bins a word, so one two-port ``fakeregfile_128x64`` a bank
   * - count banks
     - 8 a slice
     - four subspaces, and two banks each that alternate between bags
   * - codebook
     - 256 words of 64 bits
     - 256 centroids of eight INT8 values, one ``fakeram_256x64`` a subspace
   * - cache
     - 1,024 rows in 4 banks of 256 sets
     - a row word is 16 codes of 8 bits (128 bits); bank ``row[1:0]``, set ``row[9:2]``, tag ``row[31:10]``
   * - tag word
     - valid bit and 22-bit tag
     - held in a 32-bit ``fakeram7_256x32`` word
   * - miss table
     - 64 entries of 64 bits
     - row, weight and bank of each outstanding miss; an entry is held from its index's admission until its return enters the return queue, nine cycles more than the memory latency from address to data handshake, so 64 entries keep a run of misses at one a clock up to 55 cycles of latency
   * - touched map
     - 256 bits a bank
     - in registers, so that bins never need clearing

Reconstruction lanes
~~~~~~~~~~~~~~~~~~~~

``LANES`` is the number of 32 by 8 bit multiply-accumulate lanes in each slice, set in the package ``ebp_pkg``.
A bin needs eight products, so eight lanes drain one bin a clock and sixteen lanes drain two subspaces at once.
Values between give no faster drain, so only 8 and 16 are used.

A bag of ``n`` indices with uniform codes touches ``256 (1 - (1 - 1/256)^n)`` bins of a subspace on average, which is 251 for ``n`` = 1,024, or 1,005 for the slice's four subspaces.
With eight lanes the drain of such a bag takes about 1,005 cycles, and with the pipeline and the last miss's latency (about 70 cycles) it exceeds the 1,024 cycles that the next bag takes, so eight lanes cannot hold one index a clock at 1,024.
With sixteen lanes the drain takes about 503 cycles.
``LANES`` is 16, chosen by the measured rate of back-to-back bags of 1,024 indices that hit the cache (see Verification) and by the cell counts at both values recorded under runs/.
The first synthesis of the slice gave 24,737 cells at eight lanes and 31,636 at sixteen, so the planned size is corrected to 31,600 cells a slice and about 144,000 for the engine (3,800 at the top, 13,600 in the front-end).
The locked limits, which allow twice the first plan's cells at each level, still hold.

A lane recodes the centroid value in radix-4 Booth form into four partial products of the 32-bit count (each zero, plus or minus the count, or plus or minus twice the count), and reduces them with the accumulator in a carry-save tree of three full-adder levels.
The +1 that completes a negative partial product is placed in a free low bit of the next one.
The final carry-propagate add is split at bit 16 to meet the clock: the carry out of the low half is held and added into the high half at the next accumulation, or into the result when the sum is read.
The recoding follows "Implementing a Modified Booth Encoder in Verilog" (the recoding table of the modified Booth algorithm), and the reduction follows the Wallace tree section of the reference note on array, Wallace and Booth multiplier structures.
All arithmetic wraps modulo 2^32.

Pipeline
--------

The hit path from the index port to the count banks of every slice is six edges.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - E0
     - index accepted into the input register
     - front-end
   * - E1
     - tag and data banks sample the address
     - front-end
   * - E2
     - tag compare; hit data and weight registered
     - front-end
   * - E3
     - update register, shared with miss returns
     - front-end
   * - E4
     - station register
     - top
   * - E5
     - input register
     - slice
   * - E6
     - count bank samples the read address
     - slice

The requirement allows seven edges, and the spare edge is held in reserve for the front-end.
Every path between partitions is registered at both ends, with the station between them, so each partition crossing is one full cycle.

Count pipeline
~~~~~~~~~~~~~~

Each slice has one count pipeline for each of its four subspaces.
At E6 the bank of the update's bag samples the word of its code (``code[7:1]``) and the code's touched bit is set.
Between E6 and E7 the half ``code[0]`` is selected, replaced by zero when the touched bit was clear, and the sign-extended weight is added, and the sum is registered at E7.
At E8 the half is written back under the write mask.

A read and a write of one word at one edge return the old word.
An update one cycle behind another to the same bin therefore reads a word that lacks the sum still in the sum register, and one two cycles behind reads the word while the sum is being written.
Both take the newer value: an update whose bank and code equal those of the sum register, or those of the word being written, uses that value in place of the bank's data.
The code compare, the 32-bit add and the select form a one-cycle loop, and it is placed beside its bank.
The slice's limiting path is the bank read into that loop: on release 1.3 at 0.833 ns about 240 ps of SRAM read with its derate, 100 ps of select and 460 ps of add at the slow corner, with the bank's read clock 52 ps behind the sum register's because of the macro clock gate and the buffer after it, while the loop from the sum register back to itself keeps about 58 ps (run record Release 1.3 at 0.833 ns).

The end bit of a bag travels down the count pipeline behind the bag's last update.
The drain of that bank starts when the end bit leaves the write stage, so the drain never reads a bin before its last write.

Drain
~~~~~

The drain visits the touched bins of each subspace in code order and clears each touched bit as it goes.
For each bin it reads the count from the bank and the centroid from the codebook, and the lanes accumulate count times centroid.
Each subspace's eight INT32 results are held in the result buffer until the top takes them.
When the drain has read the last bin of the bag, the slice pulses ``bank_free`` for that bank.

.. list-table::
   :header-rows: 1

   * - stage
     - drain step
   * - E8
     - the end bit leaves the write stage and the drain of its bank starts, or waits behind the other bank's drain
   * - E9, E10
     - each subspace's search notes its touched groups of 16 bins and takes the first
   * - D0
     - the search registers the next touched bin
   * - D1
     - the bank and the codebook sample the bin, its touched bit is cleared, and after the bag's last bin ``bank_free`` is loaded
   * - D2
     - the count and the Booth digits are registered in the lanes
   * - D3
     - the accumulators
   * - D4
     - the result buffer, four entries of 256 bits

A subspace with no touched bin costs one slot, and moving between subspaces costs none.

Bags and banks
~~~~~~~~~~~~~~

Bag ``N`` uses bank ``N mod 2`` and at most two bags are open.
The front-end marks a bank busy at the first index of its bag.
Each slice pulses ``bank_free`` once a bag, and the top latches the pulses of the four slices and pulses the front-end's ``bank_free`` once all four are in.
The first index of bag ``N+2`` therefore waits exactly until every slice has drained bag ``N``.
A level would not serve, because it can be read high before the bag's first update reaches the slices, and the slices finish their drains at different times.

The front-end sends a bag's end bit once its last index has been sent, none of its reads is outstanding, and the end bit of the bag before it has been sent.
Bags therefore end, drain and leave in the order they arrived.

Misses
~~~~~~

A miss allocates an entry of the miss table, whose number is the AXI4 ``arid``, and issues one read of 16 bytes at ``table_base + 16 x row``.
A later miss to the same row issues its own read.
A return is looked up in the miss table by ``rid``, so returns are taken in any order.
It is written into the cache unless the lookup pipeline uses that bank in the same cycle, and it waits in the return queue of 16 for a free update slot.
A read with an error response fills no line, updates no bin, frees its entry, sets the sticky error bit, and still counts toward the end of its bag.

Throughput
~~~~~~~~~~

A hit uses the update slot of its own lookup.
A miss leaves its slot free and its return takes a free slot later, so every index costs one update slot.
When the misses come in runs, the returns of a run arrive while the hits after it fill every slot, so they wait for the slots that the next run of misses leaves free.
Sixteen of them wait in the return queue, and the rest wait in the memory, because ``axi_rready`` is low while the queue is full, and keep their miss table entries.
The input is closed for one cycle only when a return or an end has waited 64 cycles of hits, or when the queue is full once the last index of the oldest open bag has been looked up, so a bag's end waits a bounded time.
At 90% hits and 64 cycles of memory latency about 6.4 reads are outstanding on average, well inside the 64 entries.
On three bags of 3,840 indices with runs of 32, 64 or 128 misses among 90% hits, the rate is 0.991, 0.974 and 0.974 index a clock (testbench run ``miss_runs``), and with the misses spread it is one index a clock.
The rate otherwise falls below one index a clock only at bag ends, where bag ``N+2`` waits for the drain of bag ``N``.
With sixteen lanes a bag of 2,048 to 4,096 indices drains in well under its own length, so the requirement of 0.95 index a clock is held by the drain and by the update slots.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock (SDC name = port)
     - period
     - domain
   * - ``core_clk``
     - 0.833 ns (1.2 GHz), the LPDDR5X-9600 controller clock at 1:8, from release 1.4; 0.937 ns (1.067 GHz, LPDDR5X-8533) up to release 1.3
     - everything except the AHB slave
   * - ``ahb_hclk``
     - 2.5 ns, asynchronous to ``core_clk``
     - AHB-Lite slave and its side of the register crossing
   * - both, in mode ``shift``
     - 10 ns
     - scan shift

The modes are ``func`` and ``shift``.
Every register is a scan register and scan chains never mix clocks.
Partitions have ``core_clk`` only.

Only two kinds of signal cross between the clocks.
Register transfers use a four-phase request and acknowledge handshake, each through a two-flop synchronizer, with the address, data and response held stable while they are sampled.
The state of the core reset reaches the AHB side through a two-flop synchronizer.

Clock gates are the kit's integrated clock gate with its test enable on ``scan_en``, behind a wrapper whose enable is forced on while its domain is in reset, so that gated registers take their reset.
The ``core_clk`` tree of the top is tapped at the centre of the cross between the slices, equally far from every slice, and the slice's clock pin is at its inner corner.

The 1.2 GHz grade
~~~~~~~~~~~~~~~~~

Release 1.4 runs ``core_clk`` at 0.833 ns, 104 ps less than release 1.3, with the same function, ports, ``ahb_hclk``, scan shift, corners, derates and uncertainty.
The top's port delays keep their absolute values, so every core port path of the top loses the whole 104 ps inside the design, and a partition crossing now has 803 ps after the setup uncertainty.
The register crossing and the core reset are bounded by one core period, now 833 ps.

One pipeline stage is added, the register slice of the read address channel at the top, which presents a miss's read one edge later than release 1.3 (chapter Interface, AXI4 read master). No other stage is added and no boundary moves, so the other latencies at the ports and the six edges from a hit to the count read stay as they were.
Release 1.3's layouts, timed at 0.833 ns, miss at every level (run record Release 1.3 at 0.833 ns): by 54.7 ps in the slice, 77.2 ps in the front-end, 61.5 ps at the top and 72.2 ps flat.
Inside the partitions the failing paths are logic, with little wire, so most classes close by cell choice, and the rest are fixed at their structure or their budget:

.. list-table::
   :header-rows: 1

   * - class (release 1.3 at 0.833 ns)
     - cause
     - fix
     - cost
   * - ``axi_arready`` into the front-end's read port (``u_read``), -77.2 ps
     - the late ready crossed the top's port buffer and reset gate and the partition edge, with the early and late clock arrivals of two trees between the reference register and the front-end's registers (about 78 ps in release 1.3's flat timing), and then met an increment of the read pointer and a select of the held or loaded contents, up to nine gate levels
     - the top holds the read address channel in a two-entry register slice (``u_read_slice``) in the south margin beside the AXI4 pins, so that the port's ready reaches only the top's own registers there, and the front-end's ready becomes a register of the top, timed as a partition crossing (500 ps); inside the front-end the read pointer is a one-hot ring with a lap bit, so that moving it is a shift
     - one cycle from a miss to its read on the port, 87 registers at the top, 5 in the front-end
   * - lookup, ``stage_row`` to ``result_address``, -72.2 ps
     - the row's low bits start the 36-bit read-address add and also select one of four tag and data words (160 selects)
     - the bank select is a register of its own (``stage_select``), loaded with the row at E1, and the add is left to cell choice
     - no cycle, 2 registers
   * - count loop and SRAM reads, Booth lanes, drain, result buffer, miss table, bag control and the macro clock gates' enables, -54.7 to -0.1 ps
     - cell choice: the paths are logic of 740 to 822 ps of cell delay, which fit 0.833 ns with faster cells
     - the repair after the clock tree takes LVT and SLVT cells where a path needs them, within the 28% ceiling, and keeps a 15 ps margin in the partitions for flat timing
     - no cycle, leakage of the faster cells
   * - scan ports in ``func`` at the top, -55.4 ps
     - the chains' first and last flops lay up to 59 um from their slice ports, behind the long top route from the west edge to the far slices
     - the chains are ordered again on the final placement, so that each starts and ends within 20 um of its ports (run record Scan order on the final placement); the top's route of about 350 um from the west edge still missed by 16.3 ps (layout run 85), so the top's functional constraints cut the setup of scan data, because ``scan_en`` holds every scan flop on its functional input in ``func`` (the bench asserts it low in every functional run); the mode ``shift`` times these paths at 10 ns and their hold stays checked, and the sign-off lists the scan inputs as a crossing of scheme other
     - none
   * - ``scan_en`` and ``test_mode`` in the partitions' layout flow
     - the layout flow timed both at the functional period, which neither meets nor needs
     - the partitions' constraints give them the shift period in the flow's merged-mode session, as the top's already did, and the views and sign-off read them without it
     - none

The forward of the count pipeline keeps its one-cycle loop beside the bank, so a code repeated at gaps of 0 to 3 cycles, also across alternating banks, is served exactly as before.
The macro clock gates keep their enables, which are formed in the same cycle from the registers that drive each macro's select, and the clock-gating check times them at 0.833 ns.

Clock-gate domains
~~~~~~~~~~~~~~~~~~

The SRAM macros draw most of the engine's power, and the larger part of it is taken at their clock pins in every cycle, whether the macro is selected or not.
From release 1.3 every macro's clock therefore comes through a gate of its own inside the macro's wrapper, enabled only in the cycles in which the macro is read or written.
A two-port macro has one gate for its read clock and one for its write clock.
The enable is the select that the macro already takes (``ce_in``, ``ren_in`` or ``wen_in``), so a gated macro sees exactly the edges at which it was selected before, and its output holds the last word read where the macro would otherwise have driven an unknown value.
No write, forward or result uses a macro's output after an edge at which it was not selected.
The count pipeline's operand select can still take a bin bank's held word in a slot without an update, where ``sum_valid`` is low and the value is dropped.

.. list-table::
   :header-rows: 1

   * - level
     - gated clock
     - gates
     - enable
   * - slice
     - read clock of a bin bank
     - 8
     - an update of that bank at E5 (``upd_valid`` and ``upd_bank``), or a drain read of that bank at D0
   * - slice
     - write clock of a bin bank
     - 8
     - the written update of that bank at E7 (``sum_valid`` and ``sum_bank``)
   * - slice
     - codebook
     - 4
     - a codebook write from the register port, or a drain read of the subspace at D0
   * - front-end
     - tag bank
     - 4
     - a lookup whose row selects the bank, a line fill of the bank, or invalidation
   * - front-end
     - data bank
     - 4
     - a lookup whose row selects the bank, or a line fill of the bank
   * - front-end
     - read clock of the miss table
     - 1
     - a read return that reads its entry
   * - front-end
     - write clock of the miss table
     - 1
     - a miss that allocates an entry

In the workload each update reads one of a subspace's two bin banks and writes it two cycles later, while the other bank is read only by the drain, at most 256 reads in a bag of 2,048 to 4,096 cycles.
A codebook is read only by the drain, and a lookup reads one of the four tag and data banks.
The measured share of cycles with each gate open is listed in the power record of release 1.3.

Each enable is formed from the registers that already drive the macro's address and select, and reaches the gate in the same cycle.
In the slice these are the input registers by the north-east pins and the drain search, three gate levels with the reset term.
In the front-end the tag and data enables come from the input's skid buffer, the accept and the fill term, about eight levels from 23 register bits.
The gate's clock pin is timed at its own place in the tree, ahead of the macro's clock pin by the gate and the buffers that the tree builder puts after it, and the clock-gating check times the enable to it at every corner.
No enable is registered beside its gate, because both partitions meet the clock-gating and macro read paths at sign-off with the enables as they stand (power record of release 1.3).
``scan_en`` opens every gate in shift, and the gates hold no scan register, so the chains keep their count and length.
The hit, miss and bag counters read over AHB are ordinary registers on the free-running clock, and no gate stands in their path.

Two further changes were weighed and not made.
A bin bank read whose data the count pipeline will not use (a bin not yet touched, or a code that the forward will take from the sum or written register) could be suppressed, but its enable would pass through the 256-to-1 select of the touched map, which does not fit ahead of the gate at 1.067 GHz.
A gate on the reconstruction lanes, which are busy only while a bag drains, would save less than their whole power, 1.0 mW of a slice's 107.6 mW in release 1.2, and its enable would have to keep the carry that the split carry-propagate add holds between accumulations.

Resets
------

ASAP7 scan flip-flops have no asynchronous reset, so every register has a synchronous reset.
Only the reset synchronizers are asynchronous, and ``test_mode`` holds their outputs inactive.

``core_rst_n`` is synchronized in the top twice.
An asynchronous-assert synchronizer closes the AXI4 port at once, as the memory side is reset with the core.
A two-flop synchronizer of both edges drives a ``core_clk`` register that closes ``idx_ready`` and ``pool_valid``, so these change only at a clock edge and their paths to the ports are timed.
A register pipeline of equal depth then gives ``core_srst_n`` to every partition, which registers it again, so all partitions enter reset after the ports close and leave it in the same cycle.
``ahb_hresetn`` resets the AHB slave directly and never resets the core domain.
The minimum length of each reset is given in the chapter Interface.

Floorplan
---------

Signals run east to west only on M2, M4 and M6, which the partitions own, so every east-west top net runs in a channel.
M7 is vertical and free above the partitions.

.. list-table::
   :header-rows: 1

   * - object
     - size
     - place
   * - die
     - 408.672 x 300.240 um (406.944 x 298.080 um up to release 1.3)
     - 8 + 69.12 + 2 x (12 + 135.648) + 36 um wide, 8 + 136.08 + 12 + 136.08 + 8 um high, rounded to the site and row grid
   * - front-end
     - 69.12 x 262.44 um (53.7% utilization at the floorplan)
     - west, 8 um from the west and south edges
   * - slices
     - 135.648 x 136.080 um each (51.8% at the floorplan; 134.784 x 135.000 um up to release 1.3)
     - 2 by 2 east of the front-end: R0 south-west, MY south-east, MX north-west, R180 north-east
   * - channels
     - 12 um
     - between the front-end and the slices, and the cross between slices
   * - east strip
     - 36 um
     - monitor keep-out of 35 x 35 um at its north end; gather and ``pool_*`` buffers below it
   * - margins
     - 8 um
     - port buffers along the west, south and north edges
   * - read address register slice
     - over the read address pins, from the core's edge to the front-end's south edge less its halo
     - in the south margin under the front-end, beside the ``axi_ar*`` pins (from release 1.4)

Utilization is the area of synthesized cells and macros over the core area at the floorplan.
The plan's 127 um slice assumed about 3,330 um2 of cells, and the synthesized slice has 4,087 um2, so each partition is sized from its synthesized area at the starting utilization (see the slice and front-end floorplan records under runs/), and the die follows from them.
The keep-out holds the chip's process and thermal monitor, and takes no cells and no shapes on M1 to M7.

Macro pins are all on the macro's left edge on M4, and the macros obstruct M1 to M4 only, so pins escape on M5 and M6 over a neighbouring macro, and every column keeps a pin channel of about 4 um.

Slice
~~~~~

In R0 the slice has all its signal pins on its north and east edges, inputs nearest the north-east corner, and its clock pin at that corner.
The macros stand in four MY columns along the west edge, so their pins face east to the logic.
Two columns hold a codebook, a codebook and a bin bank (42 + 42 + 33.6 = 117.6 um), and two hold three bin banks (3 x 33.6 = 100.8 um).
The columns take about 63 um with their pin channels, which leaves 68.5 by 132.8 um of logic beside the north-east corner.
Placed mirrored at the top, all four slices face the cross, where the station and the gather's first stage sit.

Front-end
~~~~~~~~~

Three data banks stand against the west edge (MY, facing east).
An inner column holds the fourth data bank, the miss table and two tag banks (84 + 28 + 2 x 42 = 196 um, R0, facing west), and the other two tag banks stand against the east edge behind a pin channel.
The logic fills the column of 17.2 um between them and the space above and below the inner column.
A single inner column of one data bank, four tag banks and the miss table would be 280 um, taller than the partition.
The broadcast pins are at mid-height of the east edge and the AXI4 pins on the south edge.

Power
~~~~~

Partitions route signals to M6 and have their supply pins on M6.
The top routes to M7 and carries power on M7, M8 and M9 with bump feed points on M9.
The static drop of 3% on each rail is shared as 2% for the top and 1% inside a partition, because the drops of the levels add.
For IR analysis each ``fakeram_256x128`` is taken at 6 mW, ``fakeram_256x64`` at 4 mW, ``fakeram7_256x32`` at 2.5 mW and each two-port macro at 3 mW.

Inside a partition, M1 and M2 rails are joined by M5 straps of 0.12 um every 2.7 um and M6 straps of 0.288 um every 5.4 um, and the M6 straps are the supply pins.
M5 straps also reach the SRAMs' M4 supply straps, except within 0.1 um of an SRAM signal pin, where a via on the end of a strap would stand closer than the 40 nm M4 spacing to the wire entering the pin (25 nm on the macros whose straps start 48 nm from the pins).
In the slice, the M5 straps that stand within 1 um in front of an SRAM's pins stop along that SRAM, where no rows lie, and are kept in the gaps between SRAMs, and the M5 track just inside each SRAM's pin edge is blocked over the pins, so that no via into a pin reaches the SRAM's strap ends.

The top's grid is sized from the current it must take from each partition.
At the workload's power (TT) of release 1.2, a slice draws 107 mW, which is 153 mA at 0.7 V, and the front-end 79 mW, 113 mA.
The top's share of the drop is 14 mV on each rail.
From release 1.3, with the macro clocks gated, a slice draws about 73 mW and the front-end about 57 mW, so the grid keeps the same straps with more margin.

.. list-table::
   :header-rows: 1

   * - layer
     - straps of each net
     - vias at a crossing
     - reason
   * - M7 over a partition
     - 0.544 um every 2.7 um
     - 4 x 7 cuts to M6
     - sets the run of M6 pin between crossings, which holds a pin's drop (below); 0.544 um is the widest M7 the kit allows
   * - M7 in the channels
     - 0.544 um every 10.8 um
     - 4 x 7 cuts to M6
     - the top's own cells draw little, and the channels keep M7 for signals
   * - M8
     - 1.6 um every 5.4 um, 1.0 um apart
     - 21 x 7 cuts to M7
     - every M7 strap meets M8 of its net within 2.7 um; 1.0 um is the spacing of wide M8 over long runs
   * - M9
     - 2.0 um every 10.8 um
     - 14 x 18 cuts to M8
     - the feed straps

A slice has 25 VDD pins, each carrying about 6 mA when the slice's current is taken where the pins are nearest the block's middle, as the sign-off analysis takes it.
At 1.32 ohm/um for a pin and 0.29 ohm for a crossing, 2.7 um between crossings keeps a pin's own part of the drop between 2 and 6 mV, against up to 22 mV with straps every 10.8 um.
The M7 straps beside the middle carry the currents of all 25 pins up to M8, whose crossings every 5.4 um each take about 3 mA.
The run of M7 from a pin to the nearest M8 strap of its net depends on where the copy lies against the M8 pitch, so the worst node is not in the same copy on both rails: ``u_slice_3`` (north-east) on VDD and ``u_slice_1`` (south-east) on VSS in the release layout.
M7 above the partitions therefore carries supply on about half its tracks, and the top's signals cross the partitions on the rest.
The layout run that set the grid is recorded in the run record Top static IR drop.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - setup
     - SS, 0.63 V, 100 C, with 5% OCV and 30 ps uncertainty
   * - hold
     - SS and FF, with 5% OCV and 8 ps uncertainty
   * - SRAM macros
     - 10% derate, because their views are typical only
   * - SLVT cells
     - at most 28% of each level's cells
   * - cache hit to every slice's count read
     - at most 7 cycles, without contention
   * - throughput
     - at least 0.95 index a clock on bags of 2,048 to 4,096 indices, 90% hits, 64-cycle memory latency
   * - partition routing
     - M6, with supply pins on M6
   * - top routing
     - M7, power on M7 to M9
   * - static IR drop
     - 1% in a partition, 2% at the top

The partitions' port budgets are set from the first flat timing with extracted parasitics and revised once, and one set closes in all four slice contexts.
The slice farthest from the front-end, pushed out by the monitor corner, sets the input budget that all four slices accept.
The budget sheet is the chapter Port budget sheet, and its derivation the chapter Port budgets.
The top signs off flat with one slice layout in all four places: the sign-off command reads the top's layout with each partition's own, and the own flat timing times the top's netlist with the front-end's and the slice's final netlists and parasitics in all four contexts (run record Flat timing of the top, on the layouts of ``make signoff`` at commit ``56516ed``).

RTL freeze
----------

The RTL is frozen at commit ``9b04c7d``, after the first full pass of every level through routing.
The changes that the layout called for before the freeze were the gather's arm registers and cross register, one port-gate register for each side of the die, and the fixed AXI4 attributes driven by the top.
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and is made as an ECO with its own sign-off configuration.
