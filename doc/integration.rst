Integration
===========

The engine is delivered as the top level ``ebp_top`` with its two partitions hardened inside it.
A chip that carries two engines places two copies of the top's layout.
This chapter gives what an integrator needs of the delivered views, and where they come from.

Views
-----

``make views`` writes every level's views into ``build/views/LEVEL/`` from the routed layouts.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, with the partitions' layouts merged at the top; the SRAM macros are the kit's abstract cells
   * - ``LEVEL.lef``
     - abstract: outline, pins, obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, each written in a session with only its own corner loaded and from constraints without port drivers, so that the clock port's driver is not counted into every arc
   * - ``LEVEL.v``
     - final netlist, with scan inserted
   * - ``LEVEL.spef``
     - parasitics of the final layout
   * - ``LEVEL.sdc``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the layout flow, and of the modes ``func`` and ``shift``

Timing figures of paths through the SRAM macros rest on their typical-only views with a 10% derate, and are estimates.

Placing the top
---------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 406.944 x 298.080 um
   * - signal routing
     - M1 to M7
   * - power
     - straps on M7, M8 and M9; the M9 straps are the supply pins for the bumps
   * - keep-out
     - 35 x 35 um at the north-east corner, no cells and no shapes on M1 to M7, for the chip's process and thermal monitor
   * - west edge
     - clocks, resets, index stream, AHB-Lite, scan
   * - south edge
     - AXI4 read master
   * - east edge
     - pooled output, centred on the cross between the slices

The static drop inside the top is held to 2% of the supply and inside each partition to 1%, so the chip's grid above the bumps has the rest of its own budget.
The IR analysis takes each ``fakeram_256x128`` at 6 mW, ``fakeram_256x64`` at 4 mW, ``fakeram7_256x32`` at 2.5 mW and each two-port macro at 3 mW.

Clocks and resets
-----------------

``core_clk`` (0.937 ns) is the LPDDR5X-8533 controller clock at 1:8, and ``ahb_hclk`` (2.5 ns) is the fabric clock, asynchronous to it.
In the mode ``shift`` both run at 10 ns, with ``scan_en`` and ``test_mode`` high.
Both must be held low in functional operation, because the layout flow gives paths from them the shift period.

``core_rst_n`` is asynchronous, is also the reset of the memory side of the AXI4 port, and must be held for at least 16 ``core_clk`` cycles and 4 ``ahb_hclk`` cycles.
``ahb_hresetn`` is synchronous to ``ahb_hclk`` and must be held for at least 2 cycles.
The index source and the receiver of the pooled output are not reset by ``core_rst_n``.
What each reset clears and what the other side sees is given in the chapter Interface.

Port budgets
------------

The top's port delays are the specification's and count from the mean clock arrival at the top's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - index stream, pooled output
     - 375 ps
     - 375 ps
   * - AXI4 read master
     - 470 ps
     - 420 ps
   * - AHB-Lite slave, on ``ahb_hclk``
     - 1,250 ps
     - 1,250 ps
   * - scan, in ``shift``
     - 2.5 ns
     - 2.5 ns

The partitions' budgets are in the chapter Port budgets.

Scan
----

The top has 24 chains, which never mix clocks: 0 to 3 through the front-end, 4 to 19 through the four slices, 20 to 22 through the top's own ``core_clk`` registers and 23 through its ``ahb_hclk`` registers.
ASAP7's scan flip-flop has only an inverted output, and each chain ends with an inverter where its count of flip-flops is odd, so every chain passes its data without inversion.
The two flip-flops of the asynchronous-assert reset synchronizer are not scan flip-flops, and ``test_mode`` holds its output inactive.
