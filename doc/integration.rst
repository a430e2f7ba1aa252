Whitefish-VBC integration
=========================

Whitefish-VBC is delivered as one hard block, ``wfvbc``, about 262 um wide and 280 um tall, with four hardened banks inside. Every signal pin is on the bottom or the top edge, inside the central 60 um of the block, on M5 and M7. The bottom edge carries ``dma_wd_in`` and all request, response, ring, scan, clock and reset pins. The top edge carries ``dma_wd_out``.

Nothing below is built yet. The RTL is being written, and there is no synthesis, layout or view so far.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - Full layout, banks included
   * - LEF
     - Abstract with the signal pins and the M8 and M9 supply pins
   * - Liberty
     - Timing model, one file per corner
   * - Netlist
     - Verilog of the final layout
   * - SPEF
     - Parasitics, one file per corner
   * - SDC
     - One file per mode (``func``, ``shift``)

``make views`` will build all of them. The target does not exist yet.

Port budgets
------------

The block expects the chip to meet these budgets outside it. They count from the mean clock arrival at the block's registers, with a minimum of zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, each way
   * - ``req_*``
     - ``clk``
     - 500 ps
   * - ``resp_*``
     - ``clk``
     - 445 ps
   * - ``dma_wd_in``, ``dma_wd_out``
     - ``clk``
     - 555 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and every output to carry 4 fF. A stronger load or a weaker driver is outside what the block is timed for.

Clocks
------

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, asynchronous to each other. In mode ``shift`` both run at 100 MHz.

The block lands its ``clk`` sinks at most 595 ps after its ``clk`` pin, late derated at the slow corner, and aims at 470 to 555 ps before derate. The chip's clock tree must balance the registers that talk to the block to this insertion, because the port budgets assume that both sides see the clock at the same time. ``ring_clk`` has its own small tree, and its insertion will be given with the views.

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (``ring_clk`` domain) are active low and asynchronous at the pins. They are independent, and either can be asserted alone or with the other at any time. Each must last at least 4 cycles of its own clock, and every clock must run while a reset is asserted. After ``rst_n`` rises, ``req_ready`` rises within 140 cycles. The interface specification (section Resets) gives what each reset clears.

Scan
----

The block is full scan with 32 chains on ``scan_in`` and ``scan_out``. Chains 0 to 23 run through the banks, chains 24 to 30 through the top's ``clk`` flops and chain 31 through its ``ring_clk`` flops. Each chain holds at most 1,000 flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - held low
     - ``clk`` 900 MHz, ``ring_clk`` 100 MHz
   * - ``shift``
     - held high
     - both 100 MHz

Scan is inserted in the layout. Until then ``scan_out`` is driven low and ``scan_in`` is not used.

Pass-through bus
----------------

``dma_wd_out`` is ``dma_wd_in`` delayed by two ``clk`` cycles. The two stages are the neighbour's flops, placed in this block, stage 1 near the bottom edge and stage 2 near the top edge. They have no reset and no enable. The 555 ps budgets above apply to both ends.

Power
-----

The block's grid is on M8 and M9, and its supply pins are on that grid. It joins the banks' M6 pins inside. The static IR drop from the block's pins to any cell is limited to 3% of the supply per rail, 1.0% inside each bank and 2.0% in the top, figured with 1.5 mW for each SRAM. The drop of the chip's grid up to the block's pins is not part of this budget.
