Port budgets
============

Every port of a partition is registered next to its pin, and every path between the front-end and a slice passes the station register at the top.
A partition crossing is therefore one full cycle of ``core_clk`` at each step: the front-end's update register (E3) to the station (E4), the station to the slice's input register (E5), a slice's result and ``bank_free`` registers to the gather and the bank release join, and the join back to the front-end.
A budget is the delay outside the partition that its constraints assume, counted from the mean clock arrival at the partition's registers.
Of the 937 ps period, 30 ps are taken by the setup uncertainty, so the partition and the top share 907 ps on each crossing.

The budgets are set in two rounds.
Round 1 is derived below from the floorplan and the pipeline.
Round 2 is set from the first flat timing with extracted parasitics across both levels, and this chapter then records each group's round 2 budget with its slack in the worst of the four slice contexts.
One set of slice budgets serves all four copies.

Delays used in round 1
----------------------

The delays are estimates at the slow corner (SS, 0.63 V, 100 C) from the kit's RVT Liberty, timed in OpenSTA on two small netlists: a ``DFFHQNx2_ASAP7_75t_R`` into 3 fF, and a chain of ``BUFx8_ASAP7_75t_R`` with the platform's M4 wire load of 60 um on each stage.
They include the 5% late derate.

.. list-table::
   :header-rows: 1

   * - item
     - delay
   * - register clock to output
     - 100 ps
   * - port buffer
     - 40 ps
   * - setup with the scan multiplexer
     - 30 ps
   * - repeated wire on M4 to M6
     - 1.1 ps/um

A partition needs about 140 ps from its clock to an output pin (register and port buffer) and about 95 ps from an input pin to its register (port buffer, 20 um of local wire and setup).

Distances
---------

The station, the gather's first stage and the bank release join sit at the centre of the cross between the slices.
The front-end's broadcast pins are at mid-height of its east edge, 145 um from that centre, and 170 um is taken for the route through the channels.
The slices face the cross with their inputs nearest its centre, within 70 um, while their 263 output pins spread along both facing edges, up to 133 um.
The north-east copy lies beside the monitor keep-out, which takes the repeater sites at the north end of the east strip, so a quarter more wire is allowed for every slice route (88 um to an input, 166 um to an output).
The register block and the reset pipeline are placed between the front-end and the cross, within 200 um of the front-end and 300 um of the farthest slice.
The top's own ports are 8 um from the front-end's west and south edges, and the top adds a port buffer and, on the handshake signals, the gate that closes the ports during a core reset (75 ps in all).

Round 1
-------

Inputs of a partition are given by ``set_input_delay`` and outputs by ``set_output_delay``, both with a minimum of 0, so the partition holds its own hold margin against a zero-delay outside path.
The outside column is what the top needs on the worst route, and the inside column what the partition needs, out of the 907 ps.
The margins are what each side has to spare under the budget.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - direction
     - outside
     - budget
     - outside margin
     - inside margin
   * - front-end
     - ``upd_*``
     - out, to the station
     - 220 ps
     - 500 ps
     - 280 ps
     - 267 ps
   * - front-end
     - ``bank_free``
     - in, from the join
     - 290 ps
     - 500 ps
     - 210 ps
     - 312 ps
   * - front-end
     - ``sts_*``
     - out, to the register block
     - 250 ps
     - 500 ps
     - 250 ps
     - 267 ps
   * - front-end
     - ``cfg_*``, ``core_srst_n``
     - in, from the register block and the reset pipeline
     - 320 ps
     - 500 ps
     - 180 ps
     - 312 ps
   * - front-end
     - ``idx_valid``, ``idx_data``
     - in, from the top's ports
     - 375 + 75 ps
     - 450 ps
     - 0
     - 362 ps
   * - front-end
     - ``idx_ready``
     - out, to the top's port
     - 375 + 75 ps
     - 450 ps
     - 0
     - 317 ps
   * - front-end
     - ``axi_*`` inputs
     - in, from the top's ports
     - 470 + 75 ps
     - 550 ps
     - 5 ps
     - 262 ps
   * - front-end
     - ``axi_*`` outputs
     - out, to the top's ports
     - 420 + 75 ps
     - 500 ps
     - 5 ps
     - 267 ps
   * - slice
     - ``upd_*``
     - in, from the station
     - 240 ps
     - 500 ps
     - 260 ps
     - 312 ps
   * - slice
     - ``cbw_*``, ``core_srst_n``
     - in, from the register block and the reset pipeline
     - 430 ps
     - 500 ps
     - 70 ps
     - 312 ps
   * - slice
     - ``res_valid``, ``res_data``, ``bank_free``
     - out, to the gather and the join
     - 215 ps
     - 500 ps
     - 285 ps
     - 267 ps
   * - slice
     - ``res_ready``
     - in, from the gather
     - 285 ps
     - 500 ps
     - 215 ps
     - 312 ps
   * - both
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - from and to the top's ports
     - 375 + 75 ps
     - 450 ps
     - 0
     - 317 ps

The budgets on the ports that continue to the top's own ports are the top's budget plus the top's 75 ps, so they leave the top no margin of its own.
The slices' codebook write and reset leave the least margin of the internal crossings (70 ps), because the register block may stand by the front-end.
If flat timing shows that route failing, round 2 moves the margin from the slice side, which has 312 ps to spare.

In the mode ``shift`` both levels have 10 ns clocks, and every partition port has 2.5 ns, the same as the top's scan ports.

Top budgets
-----------

The top's port budgets are part of the specification and are not set here.

.. list-table::
   :header-rows: 1

   * - ports
     - input
     - output
   * - ``ahb_*`` (on ``ahb_hclk``)
     - 1,250 ps
     - 1,250 ps
   * - ``axi_*``
     - 470 ps
     - 420 ps
   * - all other ports in ``func``
     - 375 ps
     - 375 ps
   * - all ports in ``shift``
     - 2,500 ps
     - 2,500 ps

Round 2
-------

Round 2 is read from the flat timing of the routed levels at SS in ``func``, in which the top's netlist is linked with the front-end's and the slice's final netlists and each level's own parasitics.
The slice is read once for each of ``u_slice_0`` (south-west, R0), ``u_slice_1`` (south-east, MY), ``u_slice_2`` (north-west, MX) and ``u_slice_3`` (north-east, R180).
The same run times each partition alone against its round 1 budgets (``bash scripts/flat_all.sh``, run record Flat timing of the top).

Two margins are read for each port.
The inside margin is the partition's own setup slack on the port, timed alone against its budget.
The outside margin is the flat slack less the inside margin, which is what the top leaves of the budget, with the clock skew between the levels counted in it.
A group keeps its round 1 budget where both margins are positive, because a move would only shift spare time from one level to the other.
Where the top overruns its share and the partition can cover it, the budget moves by half the difference between the two margins of the port with the least flat slack, rounded down to 10 ps, so that both levels keep about the same share of the flat slack.
Every ``-min`` delay stays at 0.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - round 1
     - inside margin
     - outside margin
     - flat slack (worst context)
     - round 2
   * - front-end
     - ``upd_*``
     - 500 ps
     - 150 ps
     - 274 ps
     - 477 ps
     - 500 ps
   * - front-end
     - ``bank_free``
     - 500 ps
     - 211 ps
     - 179 ps
     - 391 ps
     - 500 ps
   * - front-end
     - ``sts_*``
     - 500 ps
     - 159 ps
     - 143 ps
     - 330 ps
     - 500 ps
   * - front-end
     - ``cfg_*``, ``core_srst_n``
     - 500 ps
     - 193 ps
     - 299 ps
     - 497 ps
     - 500 ps
   * - front-end
     - ``idx_valid``, ``idx_data``
     - 450 ps
     - 240 ps
     - -67 ps
     - 173 ps
     - 600 ps
   * - front-end
     - ``idx_ready``
     - 450 ps
     - 159 ps
     - -11 ps
     - 148 ps
     - 530 ps
   * - front-end
     - ``axi_*`` inputs
     - 550 ps
     - 63 ps
     - -13 ps
     - 51 ps
     - 580 ps
   * - front-end
     - ``axi_*`` outputs
     - 500 ps
     - 70 ps
     - 11 ps
     - 95 ps
     - 500 ps
   * - front-end
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 450 ps
     - 184 ps
     - -72 ps
     - 112 ps
     - 570 ps
   * - front-end
     - ``scan_out``
     - 450 ps
     - 108 ps
     - -18 ps
     - 90 ps
     - 510 ps
   * - slice
     - ``upd_*``
     - 500 ps
     - 171 ps
     - 104 ps
     - 288 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``cbw_*``, ``core_srst_n``
     - 500 ps
     - 165 ps
     - 79 ps
     - 245 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``res_valid``
     - 500 ps
     - 220 ps
     - -60 ps
     - 160 ps (``u_slice_3``)
     - 500 ps
   * - slice
     - ``res_data``, ``bank_free``
     - 500 ps
     - 117 ps
     - 380 ps
     - 513 ps (``u_slice_3``)
     - 500 ps
   * - slice
     - ``res_ready``
     - 500 ps
     - 186 ps
     - 273 ps
     - 459 ps (``u_slice_0``)
     - 500 ps
   * - slice
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 450 ps
     - 238 ps
     - -189 ps
     - 49 ps (``u_slice_3``)
     - 450 ps
   * - slice
     - ``scan_out``
     - 450 ps
     - 211 ps
     - -168 ps
     - 43 ps (``u_slice_3``)
     - 450 ps

The margins of a group are those of its worst port on each side, so they need not add up to the flat slack in the same row.

The slice keeps round 1 on ``res_valid`` and its scan groups, where the rule above would move them to 630, 660 and 630 ps.
Laid out with those budgets (layout run 41), the slice's router left 51 faults at the pins of the bin banks' SRAMs, and routing those nets again from their guides in the ECO stage left 33, while the same layout with round 1 routes clean.
The three groups close flat with round 1 in all four contexts (160, 49 and 43 ps in ``u_slice_3``), so the top's overrun is covered by the slice's own margin.
``scan_en`` is held by case analysis in both modes and ``test_mode`` has no load inside either partition, so the scan groups are set by ``scan_in`` alone.

The groups that keep round 1 do so for these reasons.

- On the front-end's ``upd_*``, ``bank_free``, ``sts_*`` and ``cfg_*`` both sides keep more than 140 ps.
- On the front-end's ``axi_*`` outputs the top keeps 11 ps (``axi_rready``) and the front-end 70 ps (``axi_araddr``). The top's share is the thinner, but a move of 20 ps would leave the front-end 50 ps and buy the top little, so the group stays. It is the first to move if the top loses time at the south edge.
- On the slice's ``upd_*`` and ``cbw_*`` the top keeps 104 ps and 79 ps in the worst context (``u_slice_1``), and the slice 171 ps and 165 ps.
- On the slice's ``res_data``, ``bank_free`` and ``res_ready`` the top keeps at least 273 ps and the slice at least 117 ps.

The groups that move do so for these reasons.

- A path from a top port into the front-end (``idx_*``, ``axi_*`` inputs) counts from the late clock arrival at the reference register (493 ps at SS) and is captured at the early arrival at the front-end's register (415 ps), with no common clock path to credit. These 78 ps come from the spread between early and late arrivals on some 450 ps of tree, derates included, and from the front-end's earlier tree (its registers average 448 ps midway between early and late, against 457 ps for the whole design). Round 1 counted none of it, and the top's port buffer and gate take about 100 ps where round 1 allowed 75. A path out to a top port (``idx_ready``) meets the same spread the other way round, launched late at the front-end and required early at the reference register. Round 2 moves ``idx_valid`` and ``idx_data`` to 600 ps, which leaves 90 ps inside and 84 ps outside, ``idx_ready`` to 530 ps (79 and 69 ps), and the ``axi_*`` inputs to 580 ps (33 and 19 ps on ``axi_arready``).
- The front-end's scan ports have the same clock offset. ``scan_in`` moves to 570 ps (64 and 48 ps) and ``scan_out`` to 510 ps (48 and 42 ps).
- The slice's ``res_valid`` enables the gather's data registers through five gates and two buffers that each drive over 40 loads (about 510 ps), and the slice launches 41 ps after the gather captures, pessimism removal included. The rule would move it to 630 ps (90 ps inside and 70 ps outside), but the slice keeps 500 ps, as below.
- The top carries the slices' scan chains from its west edge through up to nine buffers (255 ps from the port to the pin of the north-east copy), where round 1 allowed 75 ps as for the front-end, and the clock offset described above adds about 65 ps. The rule would move ``scan_in`` to 660 ps and ``scan_out`` to 630 ps, but the slice keeps 450 ps, as below.

Each moved budget was checked on the same layouts by timing the partition alone with the round 2 delays.
The front-end keeps +33 ps (``axi_arready``) alone with its round 2 delays, and was laid out again with them (layout run 42).
Because the slice's own constraints keep round 1 on those three groups, they no longer guard the top's overrun there, so a new slice layout is accepted only after flat timing of all four contexts.
The scan ports are timed at the functional period in ``func`` because the scan flops' setup arc on the scan input does not depend on ``scan_en``, although the chains only shift at 10 ns, where the flat slack is 6.98 ns.

Every port's budgets and slacks, by context, mode and corner, are listed in the chapter Port budget sheet.
The whole flat timing of the same layouts gave these worst slacks, one session a mode and corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +0.024 ns
     - +0.022 ns
   * - func, FF
     -
     - +0.009 ns
   * - shift, SS
     - +6.883 ns
     - +0.022 ns
   * - shift, FF
     -
     - +0.009 ns
