Flat timing of the top
======================

Release 1.1 layouts
-------------------

``make signoff`` from a clean checkout at ``85bb15a`` ran the flat timing on the 1.1 layouts, which carry the spare cells (the slice of layout run 45 in all four places, the front-end of run 46 and the top of run 51).
Every session met setup and hold, and the chapter Port budget sheet was generated again from these reports.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func, slow
     - +0.0081
     - +0.0209
   * - func, fast
     -
     - +0.0090
   * - shift, slow
     - +6.8720
     - +0.0209
   * - shift, fast
     -
     - +0.0090

Setup fell from +0.021 ns in release 1.0 to +0.008 ns, on the slices' ``scan_out`` paths to the top's ports, whose clock-to-output in the slice's view grew by 32 ps with the spares (run record Release 1.1 layouts).
The port budgets were not changed.
The per-context tables below are those of release 1.0 and were not written again for 1.1.

Release 1.0 layouts
-------------------

``make signoff`` from a clean checkout ran the flat timing on the release layouts (the slice of layout run 43 in all four places, the front-end of run 42 and the top of run 44, rebuilt at commit ``b485ec2``; the clean run at ``56516ed`` gave the same figures), with each level's SPEF of the corner (``LEVEL_slow.spef``, ``LEVEL_fast.spef``).
Every session met setup and hold, and the chapter Port budget sheet was generated from these reports.
The worst path of each context, slack in ps (NE marks a path through ``u_slice_3``, the north-east copy beside the monitor keep-out):

.. list-table::
   :header-rows: 1

   * - context
     - func setup, SS
     - func hold, SS
     - func hold, FF
     - shift setup, SS
   * - whole top
     - 21.08
     - 21.25
     - 9.16
     - 6851.00
   * - u_frontend
     - 71.01
     - 42.39
     - 17.64
     - 9134.01
   * - u_slice_0
     - 23.87
     - 22.11
     - 9.16
     - 9086.87
   * - u_slice_1
     - 23.87
     - 22.11
     - 9.16
     - 9086.87
   * - u_slice_2
     - 23.87
     - 22.11
     - 9.16
     - 9086.87
   * - u_slice_3
     - 23.87 (NE)
     - 22.11 (NE)
     - 9.16 (NE)
     - 9086.87 (NE)
   * - top, core_clk
     - 71.51
     - 46.61
     - 14.02
     - 9134.51
   * - top, ahb_hclk
     - 1660.41
     - 59.63
     - 20.40
     - 9160.41
   * - top's ports
     - 73.92
     - 21.25
     - 16.19
     - 6851.00
   * - ahb_hclk to core_clk
     - 256.97
     - none
     - none
     - 9319.96
   * - core_clk to ahb_hclk
     - 535.14
     - none
     - none
     - 9598.14
   * - u_frontend inputs
     - 63.00
     - 52.79
     - 22.06
     - 7083.63
   * - u_frontend outputs
     - 109.58
     - 121.52
     - 57.25
     - 7069.98
   * - u_slice_0 inputs
     - 67.56
     - 176.77
     - 67.95
     - 7005.56
   * - u_slice_0 outputs
     - 45.49
     - 87.81
     - 38.30
     - 6983.49
   * - u_slice_1 inputs
     - 73.10
     - 183.78
     - 71.84
     - 7011.10
   * - u_slice_1 outputs
     - 21.08
     - 90.69
     - 39.82
     - 6959.08
   * - u_slice_2 inputs
     - 83.67
     - 170.31
     - 61.74
     - 7021.67
   * - u_slice_2 outputs
     - 46.66
     - 86.16
     - 40.25
     - 6984.66
   * - u_slice_3 inputs
     - 44.61 (NE)
     - 177.34 (NE)
     - 65.28 (NE)
     - 6982.61 (NE)
   * - u_slice_3 outputs
     - 22.46 (NE)
     - 90.07 (NE)
     - 42.26 (NE)
     - 6960.46 (NE)

Shift hold gave the same paths and slacks as func hold in every context.
The worst setup path of the whole top is a scan path out of ``u_slice_1`` (``scan_out[8]``, 21.08 ps), and inside each slice copy an SRAM read of a bin bank (23.87 ps, the same in all four copies).
Hold at FF inside a slice reads 9.16 ps flat, against 3.6 ps by the slice's own flow and 2.3 ps at its own sign-off, so no copy loses hold in its context.
The crossings have no hold check, because of their false paths.

First run, the basis of round 2
-------------------------------

The top was timed flat with the partitions' final netlists and parasitics: the slice and front-end layout runs of commit ``67e40b8`` (``build/ebp_slice/flow36``, ``build/ebp_frontend/flow36``) and the top's layout run 37 (``build/ebp_top/flow37``).
The slice's netlist and SPEF were read once for each of ``u_slice_0`` to ``u_slice_3``.
These layouts hold no parasitics by corner, so each level's ``6_final.spef`` served both corners.
The script reads ``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` instead where the views step has written them.
Cells were timed with the platform's NLDM views at SS and FF, and the SRAMs with their typical views and the 10% derates of the constraints.
Every loaded net was annotated in every session.

.. code-block:: sh

   FLAT_JOBS=1 FLAT_RUN="the slice and front-end layout runs of commit 67e40b8 and the top's layout run 37" \
     bash scripts/flat_all.sh build/flat/run build/ebp_slice/flow36 build/ebp_frontend/flow36 build/ebp_top/flow37

``CHECK_STA`` was the own checks' timing command on two threads.
It ran twelve sessions one at a time, the top and each partition alone in ``func`` and ``shift`` at SS and FF, in 53 s, and wrote the chapter Port budget sheet.
Every session met setup and hold.
Each context is the worst path of one kind: both ends inside one partition, both ends in the top's own logic on one clock, a top port at one end, a crossing between ``ahb_hclk`` and ``core_clk``, or any path through the input or the output pins of a partition.
A mark (NE) shows a path through ``u_slice_3``, the north-east copy beside the monitor keep-out.
Slacks are in ps.

Mode func
---------

.. list-table::
   :header-rows: 1

   * - context
     - setup SS
     - worst setup path
     - hold SS
     - hold FF
     - worst hold path at FF
   * - ``u_slice_0`` to ``u_slice_3`` (NE)
     - 23.9
     - SRAM ``g_subspace[0].u_subspace.u_bank1.u_macro/rdata_out[34]`` to ``g_subspace[0].u_subspace.sum_value[31]``
     - 22.1
     - 9.2
     - ``u_result.g_entry[3].value[181]`` to ``u_result.g_entry[2].value[181]/SI``
   * - ``u_frontend``
     - 52.6
     - ``u_bags.end_bank`` to ``u_bags.outstanding[1][6]``
     - 46.3
     - 16.9
     - ``u_return.done_codes[124]`` to the SRAM ``u_lookup.g_bank[0].u_data.u_macro/wd_in[124]``
   * - top, ``core_clk``
     - 96.5
     - ``u_gather.read_pointer[1]`` to ``u_gather.cross_data[89]``
     - 44.1
     - 17.5
     - ``u_gather.u_output.spare_data[87]`` to ``u_gather.u_output.pool_data[87]``
   * - top, ``ahb_hclk``
     - 1,629.6
     - ``u_ahb.request_wdata[2]`` to itself
     - 60.5
     - 20.9
     - ``u_ahb.u_acknowledge_sync.stage[0]`` to ``u_ahb.ahb_hrdata[2]/SI``
   * - top ports
     - 130.7
     - ``u_gather.south_data[159]`` to ``scan_out[20]``
     - 29.9
     - 17.6
     - ``ahb_hwrite`` to ``u_ahb.pending_write``
   * - ``ahb_hclk`` to ``core_clk``
     - 269.7
     - ``u_ahb.request_word[1]`` to ``u_regs.write_codebook_low``
     - none
     - none
     - no hold check (false path)
   * - ``core_clk`` to ``ahb_hclk``
     - 608.4
     - ``u_regs.response_error`` to ``u_ahb.ahb_hresp``
     - none
     - none
     - no hold check (false path)
   * - ``u_frontend`` inputs
     - 51.4
     - ``axi_arready`` to ``u_read.read_pointer[3]``
     - 69.1
     - 26.9
     - ``axi_rdata[116]`` to ``u_return.pin_data[116]``
   * - ``u_frontend`` outputs
     - 90.1
     - ``u_merge.queue_codes[15][50]`` to ``scan_out[0]``
     - 113.7
     - 52.1
     - ``u_merge.upd_codes[13]`` to ``u_station.out_codes[13]``
   * - ``u_slice_0`` inputs
     - 72.2
     - ``scan_in[5]`` to ``u_recon.g_lane[12].u_lane.two[1]/SI``
     - 173.4
     - 66.1
     - ``u_reset.slice_srst_n[0]`` to ``srst_n``
   * - ``u_slice_0`` outputs
     - 82.5
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[4]``
     - 84.6
     - 35.2
     - ``u_result.g_entry[0].value[114]`` to ``u_gather.south_data[114]``
   * - ``u_slice_1`` inputs
     - 60.6
     - ``scan_in[8]`` to ``g_subspace[3].u_subspace.sum_value[5]/SI``
     - 179.4
     - 69.4
     - ``u_reset.slice_srst_n[1]`` to ``srst_n``
   * - ``u_slice_1`` outputs
     - 45.2
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[8]``
     - 87.6
     - 36.5
     - ``u_result.g_entry[0].value[151]`` to ``u_gather.south_data[151]``
   * - ``u_slice_2`` inputs
     - 69.5
     - ``scan_in[12]`` to ``g_subspace[3].u_subspace.sum_value[5]/SI``
     - 161.2
     - 57.4
     - ``u_reset.slice_srst_n[2]`` to ``srst_n``
   * - ``u_slice_2`` outputs
     - 81.5
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[12]``
     - 84.4
     - 41.6
     - ``u_result.g_entry[0].value[114]`` to ``u_gather.north_data[114]``
   * - ``u_slice_3`` inputs (NE)
     - 49.2
     - ``scan_in[16]`` to ``g_subspace[3].u_subspace.sum_value[5]/SI``
     - 171.3
     - 62.2
     - ``u_reset.slice_srst_n[3]`` to ``srst_n``
   * - ``u_slice_3`` outputs (NE)
     - 42.6
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[16]``
     - 86.5
     - 42.7
     - ``u_result.g_entry[0].value[113]`` to ``u_gather.north_data[113]``

Names inside a partition are given without its instance, and registers without their pin where it is ``D`` or ``QN``.
The four slice copies have the same internal worst paths to 0.01 ps, and so does each partition timed alone, so the flat reading of hold inside a block matched its own here.
The worst path of the whole top in each check lies in the contexts above: setup in a slice's SRAM read (u_slice_2, tied with the other copies), hold at FF in a slice's result shift register.

.. code-block:: text

                     25.647    0.000  500.141 ^ u_slice_2/g_subspace[0].u_subspace.u_bank1.u_macro/rclk (fakeregfile_128x64)
        3    5.215    9.095  239.800  739.941 v u_slice_2/g_subspace[0].u_subspace.u_bank1.u_macro/rdata_out[34] (fakeregfile_128x64)
       15   12.188  106.894   66.902 1056.591 v u_slice_2/_45455_/Y (INVx1_ASAP7_75t_SL)
        1    0.723   25.635  108.383 1164.974 v u_slice_2/_45581_/Y (OA33x2_ASAP7_75t_R)
                                     1327.791   data arrival time
                                     1351.659   data required time
                                       23.868   slack (MET)

The worst boundary paths in ``func`` are scan paths, because the scan flops' setup and hold arcs on ``SI`` are timed although ``scan_en`` is 0.
The worst functional path between a partition and the top's logic is a slice's ``res_valid`` into the gather, 160.1 ps in ``u_slice_3``, and the worst functional path from the top's ports is ``axi_arready`` into the front-end, 51.4 ps.
The slices' scan route from the top's west edge is the reason that the north-east copy has the least boundary slack:

.. code-block:: text

                             375.000  868.295 v input external delay
        1    5.071   27.321    9.666  877.962 v scan_in[16] (in)
        1   12.536   24.246   31.328 1074.134 v load_slew1163/Y (BUFx6f_ASAP7_75t_SL)
        1   12.343   16.108   25.098 1132.474 v rebuffer2040/Y (BUFx12f_ASAP7_75t_SL)
        1    5.379   28.040   61.609 1194.083 v u_slice_3/input120/Y (BUFx4_ASAP7_75t_R)
                                     1272.142   data arrival time
                                       49.204   slack (MET)

Mode shift
----------

Hold in ``shift`` gave the same paths and slacks as in ``func`` in every context at both corners, because the scan flops' hold arcs on ``D`` and ``SI`` do not depend on ``scan_en``.
Setup at SS:

.. list-table::
   :header-rows: 1

   * - context
     - setup SS
     - worst path
   * - top ports, the whole top's worst
     - 6,883.3
     - ``ahb_haddr[11]`` to ``u_ahb.request_wdata[28]``
   * - ``u_slice_3`` outputs (NE)
     - 6,980.6
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[16]``
   * - ``u_slice_1`` outputs
     - 6,983.2
     - ``u_recon.g_lane[12].u_lane.one[1]`` to ``scan_out[8]``
   * - ``u_slice_3`` inputs (NE), ``u_slice_1`` inputs
     - 6,987.2, 6,998.6
     - ``scan_in[16]``, ``scan_in[8]`` to ``g_subspace[3].u_subspace.sum_value[5]/SI``
   * - ``u_slice_0`` and ``u_slice_2``, inputs and outputs
     - 7,007.5 to 7,020.5
     - scan inputs and outputs, as in ``func``
   * - ``u_frontend`` inputs and outputs
     - 7,049.9, 7,028.1
     - ``scan_in[0]`` to ``u_return.pin_data[2]/SI``, ``u_merge.queue_codes[15][50]`` to ``scan_out[0]``
   * - ``u_slice_0`` to ``u_slice_3`` (NE)
     - 9,086.9
     - the same SRAM path as in ``func``
   * - ``u_frontend``
     - 9,115.6
     - the same path as in ``func``
   * - top, ``ahb_hclk`` and ``core_clk``
     - 9,129.6, 9,159.5
     - the same paths as in ``func``
   * - ``ahb_hclk`` to ``core_clk``, and back
     - 9,332.7, 9,671.4
     - the same paths as in ``func``

Budgets
-------

Against the previous flat run, with the top of layout run 36, the group slacks moved by up to 56 ps, and every group still closes.

.. list-table::
   :header-rows: 1

   * - group, func, setup SS
     - top run 36
     - top run 37
   * - slice ``upd_*``
     - 344 ps
     - 288 ps
   * - slice ``cbw_*``, ``core_srst_n``
     - 271 ps
     - 245 ps
   * - slice ``res_valid``, ``res_data``, ``bank_free``
     - 171 ps
     - 160 ps
   * - slice scan
     - 33 ps
     - 43 ps
   * - front-end ``idx_valid``, ``idx_data``
     - 166 ps
     - 173 ps
   * - front-end ``axi_*`` inputs
     - 42 ps
     - 51 ps
   * - front-end scan
     - 89 ps
     - 90 ps
   * - whole top, setup SS and hold FF
     - +24 ps, +9 ps
     - +24 ps, +9 ps

Timing each partition alone against its budgets split each port's flat slack into the partition's margin and the top's.
The top overruns its share on the front-end's ``idx_*``, ``idx_ready``, ``axi_*`` inputs and scan ports (by up to 72 ps), on the slice's ``res_valid`` (60 ps) and on the slice's scan ports (up to 189 ps).
On the front-end's ports the cause is the clock tree, because port delays count from the late arrival at the reference register (493 ps) while the front-end captures at the early arrival (415 ps), and round 1 counted none of these 78 ps.
On ``res_valid`` it is the gather's enable logic (about 510 ps), and on the slices' scan ports the top's route from the west edge (255 ps).
The chapter Port budgets sets round 2 from these margins, and the round 2 delays were timed on the same layouts: the slice alone keeps +24 ps and the front-end alone +33 ps (``axi_arready``).
The partitions' constraints still carry round 1 on this run, so the round 2 column of the chapter Port budget sheet shows round 1 until they change.

Not run or not checked
----------------------

- Parasitics by corner: the flow's single SPEF of each level was read at SS and FF, not the sign-off command's extraction, so the FF hold figures are not those of the sign-off.
- The typical corner was not timed.
- The checks are setup and hold, recovery and removal as the timer counts them in the same searches. Clock gating, pulse width, slew, capacitance and fanout were not read.
- The round 2 delays were timed only with the partitions alone, on a copy of the constraints outside the repository, and not in a flat session.
- The flat reference for the top's port delays is the mean arrival over every register of the flat design (457 ps midway between early and late), which matches the top's own registers (458 ps) on this layout; a layout where they part would shift the port paths by the difference.
