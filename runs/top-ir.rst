Top static IR drop
==================

The top's share of the static drop is 2% of 0.7 V (14 mV) on each rail.
Layout run 36 read 5.5% on VDD and 4.75% on VSS in its whole sign-off run, and run 37, with M8 and M9 straps of 2.0 um at 10.8 um, 3.66% and 3.16%.
Run 44, with the grid below, reads 1.32% on VDD and 1.09% on VSS in the whole sign-off run of the release.

Where the drop was taken
------------------------

The ir check's voltage and current files of run 37 (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of its sign-off folder) were read for ``u_slice_1``, the copy with the worst node.
Each partition is one instance in the top, and the analysis takes its whole power (107.4 mW, 153 mA a slice, and 79.2 mW, 113 mA, for the front-end) at one terminal in the middle of the block.
That terminal is joined to every M6 supply pin of the partition at the point of the pin nearest the middle, so the current enters the top's grid along one column.
The current file shows it: in run 37, 87% of the slice's 153.5 mA crossed V6 within 8 um of the middle, on the two M7 straps beside it, up to 4.15 mA a crossing, while the median crossing carried 0.014 mA.

.. code-block:: text

   u_slice_1,VDD,M1,303.2880,74.7930,0.674372
   M6,295.7680,9.9930,M6,303.2880,9.9930,2.831e-03
   M6,303.2880,74.7930,M6,306.5680,74.7930,4.929e-03

Each of the 25 VDD pins of a slice then carries about 6 mA along 0.288 um of M6 to the nearest V6 crossing, and the two M7 straps carry the whole slice up to M8.
With M7 straps every 10.8 um that path is up to 5.4 um of M6 and the 0.544 um M7 strap, which set the drop.

Grid
----

The grid over the partitions was sized from the current each must carry and the pitch of the M6 pins below it, as derived in the chapter Power of the specification.
M7 is held to 0.544 um by the kit's width table, so the straps over each partition were made denser, not wider: one strap of each net every 2.7 um, which holds the run of M6 pin between crossings and so a pin's own drop to 2 to 6 mV, with a 4 by 7 cut array at every crossing.
M8 went to 1.6 um every 5.4 um (1.0 um spacing, which the kit asks of wide M8 over long runs), so that every M7 strap meets an M8 strap of its net within 2.7 um.
M9 stays at 2.0 um every 10.8 um.
The channels keep M7 straps every 10.8 um for the top's own routing.

Attempts
--------

Each grid was drawn on the routed database of run 37 (signal routing kept, supply wiring removed and drawn again by the flow's grid commands), written as DEF, and judged by the sign-off command's ir check alone on that DEF with the partitions' own powers.
This gave 3.66% and 3.16% for run 37's own grid, the figures of its layout, so the method was taken as sound for comparing grids.

.. list-table::
   :header-rows: 1

   * - grid
     - M7 over the partitions
     - M8
     - M9
     - VDD
     - VSS
   * - run 37
     - 0.544 um every 10.8 um
     - 2.0 um every 10.8 um
     - 2.0 um every 10.8 um
     - 3.66%
     - 3.16%
   * - A
     - 1.2 um every 5.4 um, core grid
     - 2.0 um every 5.4 um
     - 2.0 um every 10.8 um
     - 1.44%
     - 1.58%
   * - B
     - 2.0 um every 5.4 um over the partitions
     - 2.0 um every 5.4 um
     - 2.0 um every 10.8 um
     - 0.52%
     - 1.35%
   * - C1
     - 0.544 um every 2.7 um, core grid
     - 1.6 um every 5.4 um
     - 2.0 um every 10.8 um
     - 1.29%
     - 1.37%
   * - C2
     - 0.544 um every 2.7 um over the partitions
     - 1.6 um every 5.4 um
     - 2.0 um every 10.8 um
     - 1.32%
     - 1.09%
   * - C3
     - 0.544 um every 5.4 um, core grid
     - 1.6 um every 5.4 um
     - 1.6 um every 5.4 um
     - 1.85%
     - 2.07%

A and B break the kit's M7 width table and the spacing of wide M8 (the grid commands warned of 1.0 um needed where 0.7 was given), so they only showed how far strap conductance moves the figure.
C3 shows that denser M9 does not replace denser M7.
C2 was taken, because it meets the share with the kit's widths and leaves the channels' M7 as it was.
The first runs of A and B had no front-end power (its sign-off folder was being rewritten), so their figures leave out the front-end's own node; C1 to C3 and run 37 include it.

Under C2 the analysis still takes the slices' current along the middle column (99% within 8 um of the middle, at most 3.17 mA a crossing), so the figure is held by that column's straps and crossings.
The figure meets the share, so no row of the pending list rests on the terminal model.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - worst node
     - source
   * - 36
     - 5.50%
     - 4.75%
     - ``u_slice_1``
     - whole sign-off run
   * - 37
     - 3.66%
     - 3.16%
     - ``u_slice_1``
     - ir check alone
   * - 44
     - 1.32%
     - 1.09%
     - ``u_slice_3`` on VDD, ``u_slice_1`` on VSS
     - whole sign-off run of ``make signoff`` from a clean checkout (runs/signoff-ebp_top.txt)

Timing of run 44 at sign-off: setup +0.023 ns, hold +0.013 ns, TNS 0, against +0.041 and +0.014 ns in run 36. The worst setup path is again a scan input into ``u_slice_3``; whether the denser M7 over the partitions or the new partition layouts took the 18 ps was not traced.

Not done: a drop analysis with the partitions' grids and cells flattened into the top, which would place each partition's current where its cells draw it.
