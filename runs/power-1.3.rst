Power recovery of release 1.3
=============================

The breakdown of release 1.2 (run record Power of release 1.2 by group and unit) put half of the engine's 513.4 mW at the clock pins of the SRAM macros.
The kit's Liberty of every macro charges 1.345 pJ at each clock edge with no condition on the select, 2.87 mW for each clock pin at 1.067 GHz, and every macro was clocked in every cycle.
In the workload a bin bank is selected in about half the cycles, a codebook only while its subspace drains, and a tag or data bank in about a quarter.
The fixed figures that the limits add to each macro (``power.macro_mw``, 40 mW in each slice and 37 mW in the front-end) do not depend on activity, and no change reaches them.

Each attempt was judged by the sign-off command's power check alone (``signoff run signoff/LEVEL.toml --only power,slack,clocks,electrical --out ...``) on a routed layout, before the whole runs.

Attempt 1: a clock gate for every macro clock
---------------------------------------------

Every SRAM macro's clock was put behind a clock gate in its wrapper, enabled by the select that the macro already takes, with the read and write clocks of the two-port files gated apart (chapter Specification, Clock-gate domains).
The enables come from the registers that drive the macros' addresses, and no register or port changed.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (mW)
     - attempt 1 (mW)
     - change
     - setup, hold (ps)
     - layout run
   * - slice
     - 107.64
     - 72.92
     - -32.3%
     - +30.1, +11.0
     - 54
   * - front-end
     - 79.08
     - 56.81
     - -28.2%
     - +12.9, +16.5
     - 53

The slice's macros fell from 99.2 to 64.8 mW, of which the fixed 40 mW remain.
A bin bank's read and write clocks are open in about half the cycles and a codebook's in 0.35% of them, against every cycle before.
The codebooks' share is low because ``test=workload`` draws 16 codes in each subspace, so a drain reads 16 bins of a subspace; bags that touch up to 256 bins would open the codebook and drained-bank gates in about 5% of the cycles and add about 1.2 mW to a slice, which the goal still allows.
In the front-end the tag and data banks' clocks are open in 26.9% of the cycles and the miss table's in 10.4%, and the macros fell from 67.4 to 45.1 mW, of which 37 mW are fixed.
With the top's own 3.8 mW (the top's partial run on layout run 57), the four slices and the front-end give about 352 mW at the top, 31% below release 1.2 and under the goal of 462 mW, so no second attempt was needed.
The logic, clock tree and registers moved by less than 0.3 mW at either level.

The sign-off's slack check passed at every corner on both layouts, clock-gating checks included.
Its clocks check judges the slew at the flip-flops' clock pins only, and the macro clock pins were measured apart by the layout tool at TT, at most 24.4 ps in the slice and 20.3 ps in the front-end against the 60 ps limit.
The layout flow reports setup misses from ``scan_en`` to the gates' test enables, up to 19 ps on the front-end of layout run 58, because it leaves ``scan_en`` free, and these paths then hide the worst functional path in the layout's own figures.
The sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so these paths carry no transition in either mode and are not timed there.

Weighed and not made
--------------------

A bin bank read whose data the count pipeline will not use (a bin not yet touched, or a code taken from the forward) could be left unclocked, but its enable would pass through the 256-to-1 select of the touched map ahead of the gate.
A gate on the reconstruction lanes would save at most their 1.05 mW in each slice, and its enable must keep the carry that the split carry-propagate add holds, which the reading of the plan showed two gated copies to get wrong (chapter Design review, PR-01).
A clock tree built for power and power recovery in the repair were not tried, because the logic, registers and tree together take under 10 mW of a slice.

Not checked
-----------

The macros' figures rest on the kit's abstract Liberty and the limits' fixed figures, so every memory figure here is an estimate.
Glitch power is not counted, because the activity comes from a simulation without cell delays.
Only the workload's sustained window at TT was measured.
