Port budgets
============

Every port of a partition is registered next to its pin, and every path between the front-end and a slice passes the station register at the top.
A partition crossing is therefore one full cycle of ``core_clk`` at each step: the front-end's update register (E3) to the station (E4), the station to the slice's input register (E5), a slice's result and ``bank_free`` registers to the gather and the bank release join, and the join back to the front-end.
A budget is the delay outside the partition that its constraints assume, counted from the mean clock arrival at the partition's registers.
This chapter describes the 1.2 GHz grade of release 1.4.
Of the 833 ps period, 30 ps are taken by the setup uncertainty, so the partition and the top share 803 ps on each crossing, 104 ps less than the 907 ps of release 1.3.

The budgets are set in two rounds.
Round 1 is derived below from the floorplan, the pipeline and what release 1.3's flat timing measured outside each partition.
Round 2 is set from the first flat timing of the release 1.4 layouts with extracted parasitics across both levels, and this chapter records each group's round 2 budget with its slack in the worst of the four slice contexts.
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
From release 1.4 the top's read address register slice stands in the south margin over the read address pins, within 20 um of the front-end's AXI4 pins.

Round 1
-------

Inputs of a partition are given by ``set_input_delay`` and outputs by ``set_output_delay``, both with a minimum of 0, so the partition holds its own hold margin against a zero-delay outside path.
The outside column is what the top needs on the worst route, and the inside margin what the partition keeps of the 803 ps after the 95 ps that an input needs or the 140 ps that an output needs.
The margins are what each side has to spare under the budget.

A wire, a buffer or a register outside a partition takes the same time at any period, so the outside needs are those of release 1.3.
Where release 1.3's flat timing measured an outside need beyond its first estimate, round 1 takes the measured need: on the index stream and the front-end's scan ports the top's port buffer and gate took about 100 ps where 75 ps had been allowed, and the paths count from the late clock arrival at the reference register while the front-end captures at its own early arrival, about 78 ps apart with no common clock path to credit.
Those groups therefore start from release 1.3's round 2 budgets (600, 530, 570 and 510 ps).
On the AXI4 read data and response the outside need is taken as the top's 470 ps and 75 ps, because 803 ps leave no room for the 78 ps of clock offset on top of the front-end's 95 ps, and the offset is left for flat timing to show.
``axi_arready`` comes from the top's read address register slice in the south margin (chapter Specification, The 1.2 GHz grade): its register, the reset gate and about 20 um of wire, 140 ps by the estimates above, so it takes the 500 ps of a crossing. The slice's ready also enables its 42 spare registers, and after the top's clock tree it reaches the front-end's pin about 311 ps after its clock (Review of the read address register slice, R5-05), which the 500 ps still cover.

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
     - 163 ps
   * - front-end
     - ``bank_free``
     - in, from the join
     - 290 ps
     - 500 ps
     - 210 ps
     - 208 ps
   * - front-end
     - ``sts_*``
     - out, to the register block
     - 250 ps
     - 500 ps
     - 250 ps
     - 163 ps
   * - front-end
     - ``cfg_*``, ``core_srst_n``
     - in, from the register block and the reset pipeline
     - 320 ps
     - 500 ps
     - 180 ps
     - 208 ps
   * - front-end
     - ``idx_valid``, ``idx_data``
     - in, from the top's ports
     - 375 + 178 ps
     - 600 ps
     - 47 ps
     - 108 ps
   * - front-end
     - ``idx_ready``
     - out, to the top's port
     - 375 + 86 ps
     - 530 ps
     - 69 ps
     - 133 ps
   * - front-end
     - ``axi_arready``
     - in, from the top's read address register slice
     - 140 ps
     - 500 ps
     - 360 ps
     - 208 ps
   * - front-end
     - ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - in, from the top's ports
     - 470 + 75 ps
     - 545 ps
     - 0
     - 163 ps
   * - front-end
     - ``axi_*`` outputs
     - out, to the read address register slice and the top's port
     - 420 + 75 ps
     - 500 ps
     - 5 ps
     - 163 ps
   * - front-end
     - ``scan_en``, ``test_mode``, ``scan_in``
     - in, from the top's ports
     - 375 + 178 ps
     - 570 ps
     - 17 ps
     - 138 ps
   * - front-end
     - ``scan_out``
     - out, to the top's ports
     - 375 + 93 ps
     - 510 ps
     - 42 ps
     - 153 ps
   * - slice
     - ``upd_*``
     - in, from the station
     - 240 ps
     - 500 ps
     - 260 ps
     - 208 ps
   * - slice
     - ``cbw_*``, ``core_srst_n``
     - in, from the register block and the reset pipeline
     - 430 ps
     - 500 ps
     - 70 ps
     - 208 ps
   * - slice
     - ``res_valid``, ``res_data``, ``bank_free``
     - out, to the gather and the join
     - 215 ps
     - 500 ps
     - 285 ps
     - 163 ps
   * - slice
     - ``res_ready``
     - in, from the gather
     - 285 ps
     - 500 ps
     - 215 ps
     - 208 ps
   * - slice
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - from and to the top's ports
     - 375 + 75 ps
     - 450 ps
     - 0
     - 258 ps

The budgets on the ports that continue to the top's own ports leave the top little or no margin of its own, and the slices' codebook write and reset leave the least margin of the internal crossings (70 ps), because the register block may stand by the front-end.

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
The same run times each partition alone against its round 1 budgets (``bash scripts/flat_all.sh``).
The first flat timing of the release 1.4 layouts was made on layout runs 86 (slice), 87 (front-end) and 89 (top).

Two margins are read for each port.
The inside margin is the partition's own setup slack on the port, timed alone against its budget.
The outside margin is the flat slack less the inside margin, which is what the top leaves of the budget, with the clock skew between the levels counted in it.
A group keeps its round 1 budget where both margins are positive on the port with the least flat slack, because a move would only shift spare time from one level to the other.
Where the top overruns its share on that port and the partition can cover it, the budget moves by half the difference between the two margins, rounded down to 10 ps, so that both levels keep about the same share of the flat slack.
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
     - 61 ps
     - 250 ps
     - 359 ps
     - 500 ps
   * - front-end
     - ``bank_free``
     - 500 ps
     - 123 ps
     - 160 ps
     - 283 ps
     - 500 ps
   * - front-end
     - ``sts_*``
     - 500 ps
     - 86 ps
     - 172 ps
     - 267 ps
     - 500 ps
   * - front-end
     - ``cfg_*``, ``core_srst_n``
     - 500 ps
     - 94 ps
     - 301 ps
     - 419 ps
     - 500 ps
   * - front-end
     - ``idx_valid``, ``idx_data``
     - 600 ps
     - 13 ps
     - 36 ps
     - 50 ps
     - 600 ps
   * - front-end
     - ``idx_ready``
     - 530 ps
     - 47 ps
     - 65 ps
     - 112 ps
     - 530 ps
   * - front-end
     - ``axi_arready``
     - 500 ps
     - 34 ps
     - 291 ps
     - 325 ps
     - 500 ps
   * - front-end
     - ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``
     - 545 ps
     - 8 ps
     - -54 ps
     - 17 ps
     - 545 ps
   * - front-end
     - ``axi_*`` outputs
     - 500 ps
     - 53 ps
     - 13 ps
     - 95 ps
     - 500 ps
   * - front-end
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 570 ps
     - 24 ps
     - 
     - setup cut in ``func``
     - 570 ps
   * - front-end
     - ``scan_out``
     - 510 ps
     - 88 ps
     - 
     - setup cut in ``func``
     - 510 ps
   * - slice
     - ``upd_*``
     - 500 ps
     - 66 ps
     - 179 ps
     - 250 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``cbw_*``, ``core_srst_n``
     - 500 ps
     - 67 ps
     - 114 ps
     - 181 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``res_valid``
     - 500 ps
     - 101 ps
     - 25 ps
     - 126 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``res_data``, ``bank_free``
     - 500 ps
     - 69 ps
     - 310 ps
     - 380 ps (``u_slice_3``)
     - 500 ps
   * - slice
     - ``res_ready``
     - 500 ps
     - 84 ps
     - 245 ps
     - 329 ps (``u_slice_1``)
     - 500 ps
   * - slice
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 450 ps
     - 127 ps
     - 
     - setup cut in ``func``
     - 450 ps
   * - slice
     - ``scan_out``
     - 450 ps
     - 127 ps
     - 
     - setup cut in ``func``
     - 450 ps

The margins of a group are those of its worst port on each side, so they need not add up to the flat slack in the same row.
Every group keeps its round 1 budget, so round 2 equals round 1.

- On the AXI4 read data and response the least flat slack is on ``axi_rdata`` (17 ps), where the front-end keeps 8 ps and the top 9 ps. ``axi_rvalid`` has the group's least outside margin (-54 ps), which its own inside margin of 73 ps covers (flat +19 ps), so the group stays.
- On the index stream the front-end keeps 13 ps and the top 36 ps on ``idx_data``, and a move of 10 ps would buy the front-end little.
- ``axi_arready`` keeps 291 ps outside, so the read address register slice has removed the outside overrun that release 1.3's 580 ps budget carried.
- The scan groups have no flat setup in ``func``, because the top's functional constraints cut the setup of scan data (chapter Specification, The 1.2 GHz grade), and in ``shift`` their flat slack is over 6.8 ns. Their hold stays checked, at +52 ps or more in flat timing at FF.
- Every other group keeps more than 25 ps on each side.

Every port's budgets and slacks, by context, mode and corner, are listed in the chapter Port budget sheet, which the release build generates from its own flat timing.
The first flat timing gave these worst slacks, one session a mode and corner, with the top's worst setup path from ``axi_arready`` into the read address register slice.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +0.013 ns
     - +0.032 ns
   * - func, FF
     - 
     - +0.010 ns
   * - shift, SS
     - +6.812 ns
     - +0.032 ns
   * - shift, FF
     - 
     - +0.010 ns
