Design review
=============

The plan was reviewed twice before design work, each time from the requirements and the plan alone, by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (see Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Hit H, a miss bubble, then hit H again: the second read is sampled at the edge that writes the first sum and returns the old word, while the sum register holds the bubble, so the first weight is lost. Codes c, d, c in banks A, B, A fail alike.
     - high
     - Forward from the sum register and from the word being written, newest first.
     - ``test=forward`` (same code at gaps of 0 to 3 cycles, alternating banks)
   * - DR-02
     - A one-index bag: the end bit reaches the slice with the update, the drain reads the bin before its write and returns a stale count.
     - high
     - The end bit travels down the count pipeline behind the last update, and the drain starts when it leaves the write stage. The touched bit is set at the read.
     - ``test=forward`` (one-index bags, last update on the first code drained)
   * - DR-03
     - Bag N is a miss then a hit and bag N+1 one hit: N+1 ends first and the pooled results leave in the wrong order.
     - medium
     - End bits are sent in bag order.
     - ``test=order``
   * - DR-04
     - Eight lanes at 1,024-index bags: 1,005 touched bins plus about 110 cycles of tail give 0.92 index a clock.
     - high
     - A bank is released when every slice's drain has read its last bin, not after the gather. ``LANES`` is 8 or 16, kept by the measured 1,024-index rate and then by size.
     - ``test=rate_1024``, ``test=workload``
   * - DR-05
     - Five to seven lanes still take two cycles a bin, and extra lanes would be logic added for size.
     - high
     - ``LANES`` is 8 or 16 only.
     - First synthesis record of the slice at both values (runs/)
   * - DR-06
     - 64 reads outstanding, a core reset, then a new miss takes id 0 and the old reply for id 0 is pooled under the new row.
     - high
     - ``core_rst_n`` also resets the AXI4 port, whose memory side drops outstanding reads. ``ahb_hresetn`` never resets the core domain.
     - ``test=core_reset`` (64 reads outstanding, then misses that reuse every id)
   * - DR-07
     - The pipelined reset reaches ``idx_ready`` and ``axi_arvalid`` late, so transfers are taken in reset, and the AHB slave's two-flop release drops a write in the first cycle.
     - high
     - The top closes the AXI4 port at once and ``idx_ready`` and ``pool_valid`` ahead of the partitions' reset (see R2-3). The AHB slave resets on ``ahb_hresetn`` directly. Minimum reset lengths are specified.
     - ``test=core_reset``, ``test=ahb_reset``, ``test=both_resets``
   * - DR-08
     - A clock-gated touched map misses the synchronous reset, so after a reset in mid-bag a one-index bag in that bank adds stale counts.
     - medium
     - The clock gate wrapper forces its enable on while its domain is in reset.
     - ``test=core_reset`` (reset mid-bag, then a one-index bag in that bank); the four-state simulation after reset
   * - DR-09
     - An error reply with zero data is cached, and every later index of that row adds centroid 0 with no error.
     - medium
     - No cache fill for a reply whose ``rresp`` is not OKAY.
     - ``test=axi_error``
   * - DR-10
     - One inner column of a data bank, four tag banks and the miss table is 280 um, taller than the 262 um front-end.
     - medium
     - Inner column of a data bank, the miss table and two tag banks (196 um); two tag banks against the east edge.
     - Floorplan check of the placed front-end
   * - DR-11
     - Slice macros on the south edge cannot face the logic, and 437 um of macro height does not fit one column.
     - medium
     - Four MY columns along the west edge with 4 um pin channels, logic by the corner pins.
     - Floorplan check of the placed slice; global route overflow of the slice

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Read as a level, ``bank_free`` is high after reset, so three one-index hit bags on clocks 0, 1 and 2 let bag 2 into bank 0 before bag 0's update reaches the slices. Read as an AND of per-bag pulses, slices that touch 3 and 200 bins never pulse together and bag 2 waits forever.
     - high
     - The front-end marks a bank busy at its bag's first index. Each slice pulses ``bank_free`` once a bag, the top latches the four pulses of each bank and pulses the front-end once all are in.
     - ``test=order`` (one-index bags on consecutive clocks; bags whose subspaces touch 1 and 200 bins)
   * - R2-2
     - Row 5 of table A is cached, software changes the base to table B while stopped and idle, and row 5 still hits with table A's codes. An invalidation given with reads outstanding is undone by a late fill.
     - high
     - A write of the table base clears every cache line, as does a core reset. The invalidation command is served only while stopped and idle, and ``idx_ready`` stays low until it has finished.
     - ``test=registers`` (base change with a row cached under the old base)
   * - R2-3
     - An asynchronous close of ``idx_ready`` or ``pool_valid`` lands inside the setup window of a source that ``core_rst_n`` does not reset, and no timing check sees it because the reset is an asynchronous port.
     - medium
     - Both edges of ``core_rst_n`` are synchronized for these two gates, which are driven from a ``core_clk`` register with timed paths to the ports. The logic behind them enters reset two edges after they close.
     - ``test=core_reset`` (edge-exact check of the gates); port timing of ``idx_ready`` and ``pool_valid`` in mode ``func``

Changes to the plan
-------------------

R2-1 changes ``bank_free`` from a level to a pulse with a latching join in the top, and R2-3 moves the close of ``idx_ready`` and ``pool_valid`` from the asynchronous synchronizer to a synchronous one.
Both were checked against the first review's cases: DR-04 still holds, because the bank is released at the drain's last read, and DR-07 still holds, because the AXI4 port closes at once and the index and pooled ports close before the logic behind them enters reset.
