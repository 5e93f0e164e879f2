First synthesis and the lane count
==================================

The slice was synthesized at both lane counts that the specification allows, with the package constant ``LANES`` set to 8 in a copy of the package, at the slow corner with RVT cells and a 937 ps clock (the synthesis tool's own estimate of the layout).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - area
     - drain of a 1,024-index bag (about 1,005 touched bins)
   * - 8
     - 24,737
     - 4,180
     - 8,283 um2
     - one bin a clock, about 1,005 cycles
   * - 16
     - 31,636
     - 4,570
     - 9,204 um2
     - two bins a clock, about 503 cycles

With eight lanes the drain of a 1,024-index bag, with the pipeline and the last miss's latency, takes longer than the 1,024 cycles of the next bag, so bag N+2 waits for the bank and the rate falls below one index a clock.
With sixteen lanes the testbench's run ``+test=rate_1024`` measures 1.0000 index a clock, so ``LANES`` is 16 and the planned slice size is corrected to about 30,000 cells.
The rate at eight lanes was derived from the drain length and was not measured by the testbench.

The project's synthesis (``make synth``, RVT and LVT) later gave 29,683 cells for the slice, 13,366 for the front-end and 6,492 for the top's own logic.
