Interface
=========

Sharjah-EBP pools embedding bags whose table rows are product-quantized.
A bag is a stream of weighted row indices, and for every bag the engine returns 128 INT32 values.
This chapter gives what is seen at the ports and registers of the top level (``ebp_top``) and of its two partitions (``ebp_frontend`` and ``ebp_slice``).
It is the reference for verification.

Function
--------

A table row holds sixteen 8-bit codes, one for each subspace of eight dimensions.
Code ``s`` of a row sits in bits ``8s+7`` to ``8s`` of the 128-bit row word, so subspace 0 is in the low byte.
Each subspace has a codebook of 256 centroids, and a centroid is eight signed 8-bit values with dimension 0 in bits 7 to 0.

For a bag of indices ``(row_i, w_i)`` the engine returns, for every subspace ``s`` and dimension ``d``::

    result[s][d] = sum over i of  w_i * centroid[s][code_s(row_i)][d]      (mod 2^32)

The weight ``w_i`` is a signed 16-bit value and every product and sum wraps modulo 2^32, read as a two's complement INT32.
The engine computes the same value by counting.
For each subspace, the weights of the bag are added into a 32-bit count bin for each code, and each touched bin is then multiplied by its centroid.
Because the sum does not depend on the order of the indices, misses may retire out of order.

An index whose AXI4 read returns an error response adds nothing to any result, and sets the sticky error bit.
Its bag still ends and is still returned.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.833 ns (1.2 GHz) from release 1.4, 0.937 ns (1.067 GHz) up to release 1.3
     - everything except the AHB-Lite slave
   * - ``ahb_hclk``
     - 2.5 ns (400 MHz), asynchronous to ``core_clk``
     - AHB-Lite slave and its side of the register crossing
   * - both, in the mode ``shift``
     - 10 ns (100 MHz)
     - scan shift

The partitions have ``core_clk`` only.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - assertion and release
     - minimum length
     - clears
   * - ``core_rst_n``
     - asynchronous, active low
     - 16 cycles of ``core_clk`` and 4 cycles of ``ahb_hclk``, whichever is longer
     - the whole core domain (configuration, status, counters, open bags, miss table, count pipelines, drains, results) and the cache tags; the AXI4 port
   * - ``ahb_hresetn``
     - synchronous to ``ahb_hclk``, active low
     - 2 cycles of ``ahb_hclk``
     - the AHB-Lite slave and its side of the register crossing

The codebooks are SRAM and keep their contents through either reset.

Core reset
~~~~~~~~~~

``core_rst_n`` is also the reset of the memory side of the AXI4 port, which drops its outstanding reads with it.
The top closes ``axi_arvalid`` and ``axi_rready`` as soon as ``core_rst_n`` falls, through an asynchronous-assert synchronizer, and keeps them closed until two ``core_clk`` edges after it rises.
``axi_arready`` and ``axi_rvalid`` are ignored for the same time.

``idx_ready`` and ``pool_valid`` change only at a ``core_clk`` edge.
Both edges of ``core_rst_n`` are synchronized for them, and they are low from the third ``core_clk`` edge after ``core_rst_n`` falls.
The logic behind them enters reset two edges later, so the ports are closed first.
An index accepted at the first three edges after ``core_rst_n`` falls is discarded by the reset.
``pool_valid`` can fall at the third edge without its beat being taken, so the rule that a raised ``pool_valid`` is held until taken does not hold across a core reset, and that beat is not presented again.
After ``core_rst_n`` rises the partitions leave reset at one edge, and the ports reopen no earlier than that edge.

After a core reset the cache tags are cleared, which takes 256 cycles, and ``idx_ready`` stays low until this has finished and the register ``CTRL.run`` is set.
With ``CTRL.run`` already set, ``idx_ready`` rises at the 262nd ``core_clk`` edge after ``core_rst_n`` rises, so the first index can be taken at the 263rd.

On the AHB side, ``SYS.core_ready`` reads 0 from at most five ``core_clk`` cycles and three ``ahb_hclk`` cycles after ``core_rst_n`` falls (about 11.7 ns at the specified periods).
Until then a transfer to a core-domain register may still be served.
While it reads 0, every transfer to a core-domain register is answered with an ERROR response.
It reads 1 again from at most five ``core_clk`` cycles and three ``ahb_hclk`` cycles after ``core_rst_n`` rises.
A transfer in flight across the crossing when the core enters reset is answered with ERROR, unless the core domain had completed it before.
A write answered with ERROR may or may not have taken effect before the reset and never takes effect after it, so software repeats it after the reset.

AHB reset
~~~~~~~~~

``ahb_hresetn`` resets the AHB-Lite slave and never resets the core domain.
``SYS`` is not reset by ``ahb_hresetn`` and reads the state of the core domain from the first cycle after it.
The engine keeps running, and its configuration is kept.
A transfer in flight across the crossing when ``ahb_hresetn`` is asserted may or may not take effect in the core domain.
After the reset the slave accepts a transfer in the first cycle.
A transfer to a core-domain register starts to cross once the crossing has returned to rest and no earlier than the seventh ``ahb_hclk`` cycle after the reset, so one in the first cycle gets at least seven wait states.
A transfer to ``ID`` or ``SYS`` has none.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - budget (``func``)
   * - ``core_clk``, ``ahb_hclk``
     - in
     - 1
     -
     - west
     -
   * - ``core_rst_n``, ``ahb_hresetn``
     - in
     - 1
     - asynchronous, ``ahb_hclk``
     - west
     - ``ahb_hresetn`` 1,250 ps
   * - ``idx_valid``, ``idx_data``
     - in
     - 1, 64
     - ``core_clk``
     - west
     - 375 ps
   * - ``idx_ready``
     - out
     - 1
     - ``core_clk``
     - west
     - 375 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - ``ahb_hclk``
     - west
     - 1,250 ps
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``ahb_hclk``
     - west
     - 1,250 ps
   * - ``axi_arvalid``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rready``
     - out
     - 1, 40, 6, 8, 3, 2, 1
     - ``core_clk``
     - south
     - 420 ps
   * - ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in
     - 1, 1, 128, 6, 2, 1
     - ``core_clk``
     - south
     - 470 ps
   * - ``pool_valid``, ``pool_data``, ``pool_last``
     - out
     - 1, 256, 1
     - ``core_clk``
     - east
     - 375 ps
   * - ``pool_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - 375 ps
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 24
     - both
     - west
     - 2.5 ns in ``shift``
   * - ``scan_out``
     - out
     - 24
     - both
     - west
     - 2.5 ns in ``shift``

``test_mode`` and ``scan_en`` are held low in functional operation.

Index stream
------------

A transfer takes place at a ``core_clk`` edge where ``idx_valid`` and ``idx_ready`` are both high.
Once ``idx_valid`` is high it stays high, with ``idx_data`` unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - bits of ``idx_data``
     - field
   * - 31 to 0
     - row index
   * - 47 to 32
     - weight, signed
   * - 48
     - last index of its bag
   * - 63 to 49
     - reserved, must be zero, ignored

A bag holds at least one index and ends with the index whose bit 48 is set.
``idx_ready`` is high whenever ``CTRL.run`` is set, no clearing of the tags is running and the front-end's input buffer of four indices has room, and low otherwise.
It follows a write of ``CTRL.run`` two ``core_clk`` edges after the write takes effect.
The buffer fills when an index waits for a bank (see Bags), for a miss table entry, or for an update slot.

Bags
----

Bags are numbered from 0 after each core reset, and bag ``N`` uses count bank ``N mod 2`` in every slice.
At most two bags are open.
The first index of bag ``N+2`` is held until every slice has read the last bin of bag ``N``.
Bags are returned on ``pool_data`` in the order in which they were given.

AXI4 read master
----------------

Each cache miss issues one read of one 16-byte beat.

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``axi_araddr``
     - ``table_base + 16 * row``, modulo 2^40
   * - ``axi_arid``
     - number of the miss table entry, 0 to 63
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - 0, 4 (16 bytes), 1 (INCR)
   * - ``axi_rdata``
     - the row word: code of subspace ``s`` in bits ``8s+7`` to ``8s``
   * - ``axi_rresp``
     - 0 is OKAY; any other value is an error
   * - ``axi_rlast``
     - ignored

At most 64 reads are outstanding, and each has its own ``arid``.
Returns are taken in any order, and ``axi_rid`` selects the entry.
``axi_rready`` is low while the front-end's queue of 16 returns is full (see Where requests meet), and since the oldest queued return waits at most 64 cycles of hits, it is low for at most about 70 cycles at a time.
Once ``axi_arvalid`` is high it stays high, with the address and ID unchanged, until ``axi_arready``.
A miss's read is presented on ``axi_arvalid`` at the fifth ``core_clk`` edge after its index is accepted, when the index did not wait in the input buffer and no earlier read waits, because the top holds the read address channel in a register slice beside the pins. Up to release 1.3 it was presented one edge earlier.
A return with an error response fills no cache line, updates no bin, frees its entry, and sets ``STATUS.axi_error``.

Pooled output
-------------

Each bag is returned as 16 beats on ``pool_data``.
Beat ``s`` holds subspace ``s``, with dimension ``d`` in bits ``32d+31`` to ``32d`` as an INT32.
``pool_last`` is high on beat 15.
A beat is taken at a ``core_clk`` edge where ``pool_valid`` and ``pool_ready`` are high.
Once ``pool_valid`` is high it stays high, with ``pool_data`` and ``pool_last`` unchanged, until the beat is taken.
``pool_ready`` may stay low for any time without loss.
The engine then stops taking indices once both banks hold bags that cannot drain.

AHB-Lite slave and registers
----------------------------

The slave decodes ``ahb_haddr[11:0]`` when ``ahb_hsel`` is high and ``ahb_htrans`` is NONSEQ or SEQ with ``ahb_hready`` high.
IDLE and BUSY transfers get a zero-wait OKAY response.
``ahb_hburst`` and ``ahb_hprot`` are ignored.
Which sizes and alignments are served depends on the release:

- Release 1.2 serves every aligned 32-bit transfer (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0), and also narrow reads: a read with ``ahb_hsize`` = 0 (a byte) at any address, and a read with ``ahb_hsize`` = 1 (a halfword) at an even address (``ahb_haddr[0]`` = 0).
  A narrow read of a register is served exactly as the 32-bit read of the word at ``ahb_haddr[11:2]``: with the same wait states, the same crossing and the same rules (``SYS.core_ready``, the unmapped range), and it returns the whole word on ``ahb_hrdata``, so that the byte or halfword stands on the byte lanes that AHB-Lite gives its address.
  Writes stay 32-bit only: a byte or halfword write, a halfword read or write at an odd address, any transfer with ``ahb_hsize`` of 3 or more, and a 32-bit transfer that is not aligned get an ERROR response.
- Releases 1.0 and 1.1 serve only aligned 32-bit transfers, and any other size or alignment, narrow reads included, gets an ERROR response.

An ERROR response takes two cycles, as AHB-Lite requires, and a refused write has no effect.
``ID`` reads the same in every release, so software that needs to know whether narrow reads are served reads ``ID`` as a byte once: it gets OKAY from release 1.2 and ERROR before.
Release 1.2 changes nothing else: the register map, the reset values, the crossings and the core domain are those of release 1.1.

``ID`` and ``SYS`` are in the AHB domain and answer with no wait state.
Every other register is in the core domain, and a transfer to it crosses to ``core_clk`` and back with ``ahb_hreadyout`` low meanwhile.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``ID``
     - RO
     - 0x45425031
     - 0x45425031
   * - 0x004
     - ``SYS``
     - RO
     - bit 0 ``core_ready``: the core domain is out of reset
     - 0
   * - 0x008
     - ``CTRL``
     - RW
     - bit 0 ``run`` (clearing it lowers ``idx_ready``, and the indices already taken are still looked up and pooled and their bags returned); bit 1 ``invalidate`` (write 1 to clear every cache line, reads 0)
     - 0
   * - 0x00C
     - ``STATUS``
     - RO, bit 2 W1C
     - bit 0 ``idle`` (stopped and idle, see below); bit 1 ``invalidating``; bit 2 ``axi_error`` (sticky; a write with bit 2 clear has no effect)
     - 0 (``invalidating`` is 1 while the tags are cleared after reset)
   * - 0x010
     - ``BASE_LO``
     - RW
     - bits 31 to 4 of the table base; bits 3 to 0 read 0
     - 0
   * - 0x014
     - ``BASE_HI``
     - RW
     - bits 7 to 0 are bits 39 to 32 of the table base
     - 0
   * - 0x018
     - ``CB_ADDR``
     - RW
     - bits 7 to 0 centroid index; bits 11 to 8 subspace
     - 0
   * - 0x01C
     - ``CB_DATA_LO``
     - WO, reads 0
     - dimensions 0 to 3 of the centroid, dimension 0 in bits 7 to 0, kept until written again
     - 0
   * - 0x020
     - ``CB_DATA_HI``
     - WO, reads 0
     - dimensions 4 to 7; the write stores the centroid at ``CB_ADDR`` and then adds 1 to ``CB_ADDR`` (index 255 carries into the subspace, and subspace 15 wraps to 0)
     - 0
   * - 0x024
     - ``HITS``
     - RO
     - indices that hit the cache, wrapping
     - 0
   * - 0x028
     - ``MISSES``
     - RO
     - indices that missed the cache, wrapping
     - 0
   * - 0x02C
     - ``BAGS``
     - RO
     - bags whose end has been sent to the slices, wrapping
     - 0

Bits that the table does not name read 0, and writes to them are ignored.

A transfer of a size or alignment that the release does not serve (above), a transfer to an offset from 0x030 to 0xFFC, a write to ``ID``, ``SYS``, ``HITS``, ``MISSES`` or ``BAGS``, and any transfer to a core-domain register while ``SYS.core_ready`` is 0 get an ERROR response.

The engine is *stopped and idle* when ``CTRL.run`` is clear, no bag is open, no read is outstanding, both banks have been drained by every slice, and no invalidation is running (``STATUS.idle`` = 1).
A write of ``CTRL`` with both ``run`` and ``invalidate`` set is served while stopped and idle and does both.
A core-domain write takes effect at the ``core_clk`` edge at which its acknowledge is raised.
``ahb_hrdata`` is 0 from the last cycle of an OKAY write, and keeps its value through both cycles of an ERROR response.
A write to ``BASE_LO``, ``BASE_HI``, ``CB_DATA_LO`` or ``CB_DATA_HI``, or a write of ``CTRL`` with ``invalidate`` set, is served only while the engine is stopped and idle and gets an ERROR response otherwise.
A write to ``BASE_LO`` or ``BASE_HI`` also clears every cache line, so rows of the old table are never returned.
While lines are cleared, ``STATUS.invalidating`` reads 1 and ``idx_ready`` is low.
The clear lasts 256 cycles of ``core_clk`` from the second edge after the write that starts it takes effect.
A write of ``CTRL`` with ``run`` and ``invalidate`` set can raise ``idx_ready`` for one cycle before the clear closes it, and an index taken then waits for the clear to end.

Cache
-----

The front-end holds a direct-mapped cache of 1,024 rows in four banks.
A row's bank is ``row[1:0]``, its set is ``row[9:2]``, and its tag is ``row[31:10]``.
Only the hit rate depends on the cache, never a result, as long as the table in memory does not change.
After changing rows, software writes ``CTRL.invalidate``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two updates to one bin, at any distance in cycles
     - both weights are added; no update is lost
   * - a lookup and a fill on one cache bank in one cycle
     - the lookup is served; the fill is not written, and a later lookup of that row misses again
   * - a lookup of a row whose read is in flight
     - it misses and issues a read of its own; the order of the two returns is free
   * - a second miss to one row
     - a read of its own, with its own ``arid``
   * - returns and hits in one cycle
     - one update a cycle goes to the slices: a hit first, then a bag end that is due, then the oldest waiting return; a return waits for a slot that a miss or a gap in the index stream leaves free, and while the queue of 16 returns is full ``axi_rready`` is low and further returns wait in the memory; a return or end that has waited 64 cycles of hits, or a full queue once the last index of the oldest open bag has been looked up, holds the next index in the input buffer for one cycle to make a slot
   * - ``BASE_*``, ``CB_DATA_*`` or ``CTRL.invalidate`` written while running or not idle
     - ERROR response, no effect
   * - any transfer to a core-domain register while the core is in reset
     - ERROR response
   * - ``pool_ready`` low during a drain
     - the drain and the bags behind it wait; nothing is lost
   * - the end of bag ``N+1`` ready before the end of bag ``N``
     - bag ``N`` ends first

Latency
-------

An index that hits the cache is accepted at edge E0, and every slice's count bank samples its read address at edge E6.
The requirement allows seven edges.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - level
   * - E0
     - index register
     - front-end
   * - E1
     - tag and data banks sample the address
     - front-end
   * - E2
     - tag compare; hit data and weight registered
     - front-end
   * - E3
     - update register, shared with returns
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

Front-end ports
---------------

Every port of a partition is registered inside the partition, next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_srst_n``
     - in
     - 1
     - clock; synchronous reset, active low
   * - ``idx_valid``, ``idx_ready``, ``idx_data``
     - in, out, in
     - 1, 1, 64
     - index stream, as at the top
   * - ``axi_*``
     - as at the top
     -
     - AXI4 read master; from release 1.4 the read address channel meets the top's register slice, so ``axi_arready`` is that slice's registered ready, gated by the core reset, and a miss's read leaves the front-end at the fourth edge after its index is accepted
   * - ``cfg_table_base``
     - in
     - 40
     - table base; bits 3 to 0 are 0
   * - ``cfg_run``
     - in
     - 1
     - ``CTRL.run``
   * - ``cfg_invalidate``
     - in
     - 1
     - one-cycle pulse: clear every cache line
   * - ``cfg_error_clear``
     - in
     - 1
     - one-cycle pulse: clear the sticky error
   * - ``sts_idle``, ``sts_invalidating``, ``sts_error``
     - out
     - 1
     - ``STATUS`` bits
   * - ``sts_hits``, ``sts_misses``, ``sts_bags``
     - out
     - 32
     - counters
   * - ``upd_valid``, ``upd_bank``, ``upd_end``, ``upd_weight``, ``upd_codes``
     - out
     - 1, 1, 1, 16, 128
     - update broadcast
   * - ``bank_free``
     - in
     - 2
     - one-cycle pulse: every slice has read the last bin of that bank's bag
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Update broadcast
~~~~~~~~~~~~~~~~

In a cycle with ``upd_valid`` high, ``upd_codes`` holds the row word, ``upd_weight`` the weight and ``upd_bank`` the bag's bank.
Slice ``k`` takes bits ``32k+31`` to ``32k`` of ``upd_codes``, which are the codes of subspaces ``4k`` to ``4k+3``.
``upd_end`` high says that the bag in bank ``upd_bank`` is complete.
An end sent alone has ``upd_valid`` low, and in a cycle with neither bit set the other fields carry no meaning.
It comes after the bag's last update, or with it, and never with an update of the other bank.
The front-end sends it only when the bag's last index has been sent, none of its reads is outstanding, and the bag before it has ended.

The front-end marks a bank busy when it takes the first index of a bag in it, and frees it at the ``bank_free`` pulse of that bank.
The top sets one flag for each slice and bank at the slice's ``bank_free`` pulse, and pulses the front-end's ``bank_free`` bit in the cycle after all four flags of that bank are set, clearing them.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``core_srst_n``
     - in
     - 1
     - clock; synchronous reset, active low
   * - ``upd_valid``, ``upd_bank``, ``upd_end``, ``upd_weight``
     - in
     - 1, 1, 1, 16
     - update broadcast
   * - ``upd_codes``
     - in
     - 32
     - codes of this slice's four subspaces, subspace ``4k`` in bits 7 to 0
   * - ``cbw_valid``, ``cbw_sub``, ``cbw_index``, ``cbw_data``
     - in
     - 1, 2, 8, 64
     - codebook write: centroid ``cbw_index`` of the slice's subspace ``cbw_sub``
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 256
     - results, four beats a bag in subspace order, dimension 0 in bits 31 to 0
   * - ``bank_free``
     - out
     - 2
     - one-cycle pulse when the drain has read the last bin of that bank's bag
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Because ``res_ready`` is registered at the slice's pin, it is a grant one cycle ahead.
A beat is taken at an edge where ``res_valid`` is high and ``res_ready`` was high in the cycle before, and a grant that meets no valid beat lapses.
Once raised, ``res_valid`` and ``res_data`` are held until the beat is taken.
The top grants no more beats than are left in the slice's bag and than it has room for, counting the grant still in flight.
A bag that touched no bin in a subspace returns a beat of zeros for it.
A slice gives exactly one ``bank_free`` pulse for each bag, also when the bag touched no bin.

Scan
----

Every register is a scan register, and chains never mix clocks.
A partition has four chains, and the top has 24.

.. list-table::
   :header-rows: 1

   * - top chains
     - registers
   * - 0 to 3
     - front-end chains 0 to 3
   * - 4 to 19
     - slice ``k`` chains 0 to 3 on chains ``4 + 4k`` to ``7 + 4k``
   * - 20 to 22
     - the top's own ``core_clk`` registers
   * - 23
     - the top's own ``ahb_hclk`` registers

In ``shift`` mode both clocks run at 10 ns, ``scan_en`` is high and ``test_mode`` is high.
``test_mode`` holds the outputs of the reset synchronizers inactive.
In the RTL, ``scan_out`` is driven low, and the chains are stitched in the layout.
