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

Round 2 is read from the flat timing of the routed levels: the top of run 36 with the front-end of run 32 and the slice of run 21, each level's netlist with its own parasitics, the slice's read once for each of its four instances (``scripts/flat_check.py --level ebp_top`` with ``FLAT_BUDGET=1``, func, SS).
The slack column is the worst setup slack of any path through the group's pins, in ps, and for the slice in the contexts ``u_slice_0`` (south-west, R0), ``u_slice_1`` (south-east, MY), ``u_slice_2`` (north-west, MX) and ``u_slice_3`` (north-east, R180).

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - budget, rounds 1 and 2
     - flat slack by context (ps)
     - worst (ps)
     - worst context
   * - front-end
     - ``upd_*``
     - 500 ps
     - 433
     - 433
     - ``u_frontend``
   * - front-end
     - ``bank_free``
     - 500 ps
     - 393
     - 393
     - ``u_frontend``
   * - front-end
     - ``sts_*``
     - 500 ps
     - 334
     - 334
     - ``u_frontend``
   * - front-end
     - ``cfg_*``, ``core_srst_n``
     - 500 ps
     - 529
     - 529
     - ``u_frontend``
   * - front-end
     - ``idx_valid``, ``idx_data``
     - 450 ps
     - 166
     - 166
     - ``u_frontend``
   * - front-end
     - ``idx_ready``
     - 450 ps
     - 149
     - 149
     - ``u_frontend``
   * - front-end
     - ``axi_*`` inputs
     - 550 ps
     - 42
     - 42
     - ``u_frontend``
   * - front-end
     - ``axi_*`` outputs
     - 500 ps
     - 94
     - 94
     - ``u_frontend``
   * - slice
     - ``upd_*``
     - 500 ps
     - 346 / 344 / 403 / 403
     - 344
     - ``u_slice_1``
   * - slice
     - ``cbw_*``, ``core_srst_n``
     - 500 ps
     - 371 / 271 / 373 / 275
     - 271
     - ``u_slice_1``
   * - slice
     - ``res_valid``, ``res_data``, ``bank_free``
     - 500 ps
     - 188 / 171 / 184 / 174
     - 171
     - ``u_slice_1``
   * - slice
     - ``res_ready``
     - 500 ps
     - 477 / 460 / 531 / 485
     - 460
     - ``u_slice_1``
   * - front-end
     - ``scan_in``, ``scan_out``
     - 450 ps
     - 89
     - 89
     - ``u_frontend``
   * - slice
     - ``scan_in``, ``scan_out``
     - 450 ps
     - 56 / 64 / 77 / 33
     - 33
     - ``u_slice_3``

Every group closes in all four slice contexts.
The crossings between the partitions keep at least 171 ps (the slices' ``res_valid``), and the least slack is on the scan ports of the north-east slice (33 ps), whose route from the west edge is the longest.
Round 2 therefore keeps every budget of round 1.
Moving a budget would only move spare margin between the levels, at the cost of a new layout of both partitions and of the top.
The scan ports are timed at the functional period in ``func``, although the chains shift at 10 ns, and they are the group to move first if a later layout loses slack there.

Whole flat timing of the same layouts, one session a mode and corner:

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
     - +6.870 ns
     - +0.022 ns
   * - shift, FF
     - 
     - +0.009 ns
