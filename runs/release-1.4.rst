Release 1.4: the 1.2 GHz grade
==============================

Release 1.4 runs ``core_clk`` at 0.833 ns (1.2 GHz, the LPDDR5X-9600 controller clock at 1:8), 104 ps less than release 1.3, with the same function, ports, ``ahb_hclk``, scan shift, corners, derates, uncertainty and port delays.
Release 1.3 (``0990716``) stays the 1.067 GHz release.
The testbench is the locked release 1.2 testbench, unchanged, which the sign-off runs at the first clock's period.
What release 1.3 misses at 0.833 ns, by class, is in the run record Release 1.3 at 0.833 ns, and the plan that answers it in the chapter Specification, The 1.2 GHz grade.

Layout runs
-----------

Every run below was made with ``make route-LEVEL`` (``PNR_THREADS=4``) in one build folder, and the figures are the flow's own (``routed_figures.txt``) unless a row names the sign-off.
Runs 74 to 79 are in the run record Scan order on the final placement and runs 80 to 82 in the run record Slice routing: SRAM pin access, both made in builds of their own on two threads.
The commits of the pin access change call its runs 74 to 76, and they were numbered 80 to 82 when the two records were joined.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - setup
     - hold
     - what it decided
   * - 83
     - slice
     - release 1.3's inputs at 0.833 ns, with ``scan_en`` and ``test_mode`` at the shift period in the flow's merged session and a 15 ps setup repair margin
     - +35.1 ps
     - +11.7 ps
     - the slice closes by cell choice alone, at 4.5% SLVT; the router left 30 faults at the SRAM pins, which the ECO stage cleared
   * - 84
     - front-end
     - one-hot read pointer, bank select register, AXI4 inputs at 545 ps
     - +2.6 ps
     - +15.1 ps
     - ``axi_arready`` into ``u_read`` binds; the first placement at 0.833 ns read -105.6 ps there and -232.8 ps on ``scan_en``
   * - 85
     - top
     - on runs 83 and 84
     - -16.3 ps
     - +5.8 ps
     - only the scan ports in ``func`` fail, into and out of the far slices
   * - 86
     - slice
     - the scan order on the final placement
     - +39.3 ps
     - +12.1 ps
     -
   * - 87
     - front-end
     - the scan order, and ``axi_arready`` from the top's register slice at 500 ps
     - +11.6 ps
     - +4.7 ps
     -
   * - 88
     - top
     - the read address register slice, kept over the whole south margin under the front-end
     - -53.8 ps
     - +13.1 ps
     - the region sent the read data's port buffers 60 um up the west margin (``axi_rdata[5]`` into the front-end)
   * - 89
     - top
     - the region over the read address pins only, and the setup of scan data cut in ``func``
     - +32.7 ps
     - +4.7 ps
     - the first flat timing of the grade, on runs 86, 87 and 89, closes at +13.3 ps (round 2 of the chapter Port budgets)

The front-end's first placements at 0.833 ns show the read port's cause.
With release 1.3's RTL ``axi_arready`` met an increment of the read pointer and a select of the held or loaded contents, nine gate levels after the port buffer (placed -105.6 ps at the 580 ps budget).
A pointer with its next value in a register of its own gave -54.6 ps, because synthesis folded the load back into the increment, and the one-hot ring -40.9 ps, with the ready still reaching 53 registers through an OR, a buffer tree and the load mux.
Routed at 580 ps, that layout read -48.4 ps, captured 37 ps before the mean clock arrival, and at 545 ps +2.6 ps (run 84).
The reading of the plan (Review of the 1.2 GHz grade, R4-01) showed from release 1.3's flat timing that the top's port buffer and gate and the clock offset between the levels take the rest of the 803 ps, so no budget split closes the port in flat timing.
The register slice at the top moves the port's ready onto the top's own registers beside the pins, where run 89 and the flat timing give +32.7 and +13.3 ps.

Scan ports in ``func`` (run 85, -16.3 ps) run from the top's west edge around the front-end's north end to the far slices, about 350 um and 200 ps of repeaters, behind the slice's input buffer and three hold buffers that its own shift hold at a minimum delay of 0 needs.
With ``scan_en`` held low in ``func`` these paths carry no data into any register, so their setup is cut in the top's functional constraints, with the bench's assertion that ``scan_en`` is low in every functional run, and the mode ``shift`` times them at 10 ns.
