Slice routing: SRAM pin access
==============================

Runs 05, 06, 08 and 09 (``make pnr-ebp_slice-route``).
Runs 05 and 06 took a netlist synthesized before the RTL was released, runs 08 and 09 the released one.

Run 05 routed the placed slice of run 02 and left 1,656 violations after 21 rounds of detailed routing.
The final report then stopped on six shorts, for which the extraction keeps no parasitics.
Every violation was on M4 at two x positions: 1,193 at x = 63.2 um, the pin edge of the fourth macro column, and 434 at x = 38.5 um, the pin edge of the bin bank on top of the second column.
The pin edges of the first and third columns had 2 and none.

::

    violation type: Corner Spacing
        srcs: net:_05195_ net:VDD
        bbox = (38.4720, 85.4640) - (38.4850, 85.4880) on Layer M4

The SRAM signal pins are 24 nm squares on the pin edge, and the macros' own M4 supply straps end 24 nm from that edge.
Any M4 wire into a pin therefore breaks corner or end-of-line spacing to a strap, and a clean route has to enter each pin by a via from M5.
Run 06 kept every via inside the M4 pins (``-via_in_pin_bottom_layer M4``), and left 1,685 violations, so the via alone was not the cure.

The two bad pin edges have an M5 track exactly over the pin centres (x = 38.508 and 63.228 um, 0.012 + 0.048 k).
The two clean ones lie half a track off (50.868 um) or a third of one (17.788 um).
With a track right over a column of pins spaced 0.144 um apart, the router ran M5 along the column and reached the neighbouring pins on M4.

The macro script now moves each SRAM east by less than one M5 pitch so that its pin centres lie midway between two M5 tracks (``between_tracks`` in ``flow/place_util.tcl``).
Run 08 left 4 violations, all M4 spacing between a pin next to the top edge of a macro and the obstruction of the macro stacked on it.
The stacked macros now keep a gap of 0.96 um, and run 09 closed with none (the slice's columns were later spread over the core, see its floorplan record).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
     - worst setup slack (SS)
     - worst hold slack
     - IR drop
   * - 05
     - none
     - 1,656
     - not reported (final report stopped)
     -
     -
   * - 06
     - vias inside M4 pins
     - 1,685
     - not reported
     -
     -
   * - 08
     - pin centres between M5 tracks
     - 4
     - +0.019 ns
     - +0.009 ns
     - 1.22%
   * - 09
     - gaps between stacked macros, M5 straps at 2.7 um, clock slew aim
     - 0
     - +0.023 ns
     - +0.011 ns
     - 0.46%

Run 08's drop of 1.22% was over the partition's share of 1%.
The M5 straps of the partition grid went from a 5.4 um to a 2.7 um pitch, which took the slice to 0.46% and the front-end from 0.99% to 0.75%.
The via-in-pin setting stays, as it does no harm and keeps the router's first choice inside the pins.

Run 09's tree has 267 to 286 ps of latency and 19 ps of skew, and 1,369 hold buffers were added.
The slowest clock pin slew is 51 ps at SS, at the clock gates of the result buffer, against the limit of 60 ps at the typical corner (checked at SS only).
The final setup and hold figures are from the flow's own extraction, read once for each corner (``flow/check_routed.tcl``), not from sign-off.
