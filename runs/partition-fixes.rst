Partitions: SRAM pin-edge vias and constant outputs
===================================================

Two faults of the top's whole sign-off run of layout run 36 lay inside the partitions.
Layout runs 38 to 43 fixed them at the partitions, and the top was laid out again on them in run 44.

M4 spacing at the SRAM pins
---------------------------

The top's drc reported 34 markers of rule M4.S.2 (40 nm horizontal spacing between M4 shapes), eight to ten in each of four windows:

.. code-block:: text

   M4.S.2 352.896 119.472 352.896 119.484
   M4.S.2 352.921 119.472 352.921 119.484
   M4.S.2 106.92 14.928 106.92 14.94
   M4.S.2 25.8 246.48 25.8 246.492

They were in ``u_slice_1``, ``u_slice_0``, ``u_slice_2`` and the front-end, all at a local x of 17.78 um, so the fault was in both partitions and the top's sampled windows found it wherever they fell.
In the slice's GDS at one marker (``u_slice_1``, local 17.70 to 17.90 um, 111.40 to 111.52 um) three shapes meet:

.. code-block:: text

   40/0 (17.784,111.456;18.165,111.48)   the route into the signal pin
   40/0 (17.713,111.444;17.759,111.468)  M4 of a VIA45 of VDD
   50/0 (17.712,1.488;17.832,133.776)    an M5 supply strap of the core grid

The pin belongs to the bin bank of subspace 3 (``fakeregfile_128x64``, MY), whose pins lie on M4 at x 0 to 0.024 um of the macro and whose M4 supply straps start at x 0.048 um on the same tracks.
Where the partition's M5 strap crosses a pin edge, the macro grid drops a via onto the strap's end, and its M4 enclosure stands 25 nm from the wire entering the neighbouring pin.
The router does not see the via as a fault because it treats the strap end and the pin as the macro's own.

The fix removes, after the grid is built, every M4 to M5 supply via within 0.1 um of an SRAM signal pin (``flow/pdn_pin_edge.tcl``, run as POST_PDN_TCL in both partitions).
It looks at the pins of every macro as placed, so all columns and orientations are covered.
It removed 143 vias in the slice (run 38) and 470 in the front-end (run 39), of 19,577 and more on M4.
The vias at the marker were among them.

Constant outputs of the front-end
---------------------------------

The top's lvs reported two shorts, ``_02901_`` to ``_02904_`` (``axi_araddr[3:0]``) and ``_03065_`` to ``_03066_`` (``axi_arsize[2]``, ``axi_arburst[0]``).
Synthesis drives the 17 constant AXI4 outputs through buffers from one low and one high tie cell.
Global placement removes those buffers, which leaves up to 14 ports on one net, written as ``assign`` statements in the front-end's netlist:

.. code-block:: text

   assign axi_araddr[1] = axi_araddr[0];
   assign axi_arburst[0] = axi_arsize[2];

At the top each port is a separate net, so the shared net inside the block reads as a short.
The front-end's port hook now gives each constant output its own tie cell before global placement and fixes it by its pin (``flow/ebp_frontend/port_buffers.tcl``).
Run 39 placed the hook after the buffers' removal by mistake and found no shared nets (0 ties); run 40 runs it where the buffers still stand, and gave 17 ties and no ``assign`` in the final netlist.
The slice's final netlist has no ``assign`` and no ports sharing a net.

The top's ``[[allow]]`` entries for its constant outputs and unread AHB inputs stay as they were.
The tie cells change the drivers of the constant outputs, not their values, and both reasons were read against the chapter Interface (the fixed AXI4 values 0, 4 and 1 for ``axi_arlen``, ``axi_arsize`` and ``axi_arburst``, 16-byte aligned addresses, and the slave's decode of ``ahb_haddr[11:0]`` with ``ahb_hburst`` and ``ahb_hprot`` ignored).
The structure check of the release run passes with them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - router violations
     - setup, hold at SS, hold at FF (flow)
   * - 38
     - slice
     - pin-edge vias removed
     - 0
     - +0.024, +0.022, +0.004 ns
   * - 39
     - front-end
     - pin-edge vias removed, tie hook in the wrong place
     - 0
     -
   * - 40
     - front-end
     - one tie cell for each constant output
     - 0
     -
   * - 41
     - slice
     - round 2 port budgets (see the chapter Port budgets)
     - 51, and 33 after the ECO stage routed the faulty nets again
     -
   * - 42
     - front-end
     - round 2 port budgets, ECO stage
     - 0
     - +0.025, +0.041, +0.014 ns
   * - 43
     - slice
     - round 1 port budgets again, ECO stage
     - 0
     - +0.024, +0.022, +0.004 ns
   * - 44
     - top
     - new grid (runs/top-ir.rst) on runs 42 and 43
     - 0
     - +0.029, +0.024, +0.014 ns

The flow's figures come from the ECO stage's report of each run (5_4_eco.txt), which found nothing to repair in runs 42 to 44; setup and hold TNS were 0 in every run that reached it.
At sign-off the release layouts read setup +0.033, +0.035 and +0.023 ns and hold +0.002, +0.016 and +0.013 ns (slice, front-end, top), with TNS 0, and flat timing of the four slice contexts after the last partition change reads setup +0.021 ns and hold +0.009 ns at FF (runs/flat-timing.rst).
The sign-off figures of the final layouts are those of the release run (runs/signoff-ebp_*.txt).
