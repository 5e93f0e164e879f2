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

Release 1.4
-----------

Runs 80 to 82 (``make route-ebp_slice``) lay out the slice at the 1.2 GHz grade (``core_clk`` at 0.833 ns) with a placement density of 0.58.
Run 80 has the layout inputs of release 1.3, and runs 81 and 82 add the pin access change described below.

Faults before the change
~~~~~~~~~~~~~~~~~~~~~~~~

The detailed router of run 80 ended with 24 violations on M4, all on 8 nets at SRAM pins: 5 at the pin edge of the third column (x = 50.78 um) and 3 at the fourth (x = 63.16 um).
Each net had one end-of-line violation, one spacing violation and one short to VDD or VSS.
The ECO stage routed the 8 nets again and cleared them.

::

    violation type: Short
        srcs: net:_04873_ net:VSS
        bbox = (50.7960, 58.1760) - (50.8320, 58.2000) on Layer M4
    violation type: Short
        srcs: net:_05089_ net:VDD
        bbox = (63.1800, 2.3040) - (63.2160, 2.3280) on Layer M4

Cause
~~~~~

Every faulty net enters its pin by a via from the M5 track 36 nm inside the SRAM's pin edge, and five of them run 0.6 to 8 um along the column on that track, over the SRAM (``_04873_``, ``rdata_out[48]`` of ``g_subspace[0].u_subspace.u_bank1``, runs 8 um south to the gap below it).
The pin centres lie midway between two M5 tracks, so a via into a pin stands on the inner or the outer track.
The kit's M4 to M5 via is 46 nm wide on M4 against a 24 nm pin, and on the inner track its M4 reaches 59 nm inside the edge, and the router's minimum-area patch on it 84 nm.
The SRAM's own M4 supply straps end 48 nm inside the edge, so at a pin level with a strap the patch overlaps the strap's end, which the router cannot move.
On the outer track the via's M4 lies outside the SRAM and meets nothing.
Run 80 had 8 vias on the inner track over the pins, and each of them made one of the 8 faults.
The first column, whose pin edge lies under an M5 strap, had no via into its pins at all and no fault.

At the fourth column an M5 strap pair stood 0.156 um east of the pins, which left three M5 tracks in front of them, the two via tracks and one more.
The only overflow of the global route lay beside that column (x = 64.98 to 65.55 um, 22 wires on 21 vertical tracks), and the router ran 37.6 um of M5 on the inner track there, more than at any other column.
No rows lie within 2 um of an SRAM, so this pair fed no rail along the SRAMs.
In the layout picture around the fault at (50.80, 58.19) um most M5 tracks of the channel beside the pins were free, so the channel's width was left as it was.

Change
~~~~~~

The slice's hook after the power grid (``flow/ebp_slice/pin_access.tcl``) removes the vias at the pin edge as before and makes two further changes.

- The M5 track inside each SRAM's pin edge is blocked over the SRAM's pins by a routing blockage one track wide. The blockage stops 72 nm short of an M5 strap that already covers the track, as at the first column.
- Every M5 strap within 1 um in front of an SRAM's pins is cut along that SRAM, with its vias to M6, and kept in the gaps between SRAMs, where it feeds the rails. This cuts the pair beside the fourth column (x = 63.48 and 63.67 um) and the pair beside the second (39.18 and 39.37 um), 12 stretches in all.

The hook stops with an error if a stretch to be cut carries a via below M5, since the cut would then take a rail's feed.
On the floorplan of run 80 with the reach set to 3 um it stopped on the strap at x = 66.18 um beside the fourth column, which crosses the rows of the logic.

In run 81 the blockage at the first column's lowest codebook overlapped the strap there, which the router reported as one short among blockages outside its count.
Run 82 has the blockage stopped short of the strap, and gave the same figures as run 81 with no such marker (the router's own check of the routed database found none).
The via-in-pin setting on M4 cannot be met by the kit's M4 to M5 via, and the router reports each via into an SRAM pin as standing out of it (849 in run 80, 769 in run 82).
It stays, since no fault in these runs comes from it.

Results
~~~~~~~

The flow's setup and hold are from its own extraction after routing (``flow/check_routed.tcl``), and the sign-off figures from partial sign-off runs of the groups grid, routing, power, ir, slack and electrical on each layout, in which all six groups passed on both.

.. list-table::
   :header-rows: 1

   * - figure
     - run 80
     - run 82
   * - router violations after detailed routing
     - 24 on 8 nets, M4 only: 8 end-of-line, 8 spacing, 8 shorts; 5 nets at the third column, 3 at the fourth
     - 0
   * - router violations after the ECO stage
     - 0 (8 nets routed again)
     - 0 (nothing routed again or repaired)
   * - vias on the inner M5 track over the pins
     - 8
     - 0 (10 stand on that track beyond the pins, in the gaps between SRAMs)
   * - overflow of the global route
     - 4 gcell edges, tightest area 107%
     - 3 gcell edges, tightest area 103%, both beside the fourth column
   * - setup at SS, flow
     - +21.5 ps
     - +16.8 ps
   * - hold, flow
     - +10.4 ps
     - +7.4 ps
   * - setup at SS, sign-off
     - +27.9 ps
     - +23.5 ps
   * - hold at FF, sign-off
     - +10.3 ps
     - +6.3 ps
   * - hold buffers of the repair after the tree, and in the final layout
     - 1,183 and 2,018
     - 1,236 and 2,040
   * - placement density, utilization after placement
     - 0.58, 55.1%
     - 0.58, 55.1%
   * - static IR drop (VSS, the larger)
     - 0.366%
     - 0.366%
   * - power at the workload (TT)
     - 76.86 mW
     - 76.93 mW

Setup at sign-off fell by 4.4 ps and hold by 4.0 ps.
The blockages and cuts changed the placement a little through its routability model (setup after placement +22.4 ps in run 80 and +21.9 ps in run 82, with the same cell area), and the worst paths lie away from the pin columns.
At sign-off the worst setup path of run 82 is inside the reconstruction lanes (``u_recon.g_lane[11]``, run 80 ``g_lane[3]``), and its worst hold path runs from the port ``upd_weight[8]`` to its register, which the ECO stage leaves alone above its 5 ps margin.
Run 80's worst hold path at sign-off ends on a touched-map register's scan input.
The largest drop, 0.366% on VSS at the first column's bin bank, is the same in both runs, since the cut straps fed no rail.

The slice laid out again from the committed configuration, whose settings differ from run 82 only in comments, gave the same figures (no router violation, setup +16.8 ps and hold +7.4 ps in the flow, 1,236 hold buffers).
On that layout a partial sign-off run of placement, macros, lvs, antenna and drc passed (antenna not applicable in the kit).
Its drc group ran the kit's deck on 40 of the die's 196 windows, drawn by the sign-off, so the ends of the cut straps may lie outside the windows it checked.

Not checked
~~~~~~~~~~~

Density 0.60 was not laid out again.
The partial sign-off run on run 81 was stopped unfinished when run 82 was started.
No whole sign-off run was made on run 82 or its repeat, so the bench, equivalence, clocks, record and the other groups not named above were not run on it.
The slice's configuration holds the hold repair at a 10 ps margin, because at 15 and 20 ps the router left faults at the bank pins in earlier runs, and whether those margins route clean now was not tried.
The top was not laid out on run 82.
The front-end was not changed, since the hook is the slice's own.
Every layout ran at four threads with the flow's one seed, and the repeat showed that a layout repeats exactly, so the spread over other placement draws is not known.
