Whitefish-VBC integration
=========================

Whitefish-VBC is delivered as one hard block, ``wfvbc``, 268.272 um wide and 281.34 um tall (75,476 um²), with four hardened banks inside. Every signal pin is on the bottom or the top edge, over the 59.5 um spine between the bank columns, on M5 and M7. The block routes signals on M2 to M7 and carries its grid on M8 and M9.

The figures below come from the release run release_007 (release 1.3, a clean clone with its records at commit 8030ea4) except where another run is named. Its bank is release_006's layout (release 1.2), and the bank's figures are those of release_006. Sign-off's figures are those of its record runs on each level, which both ended with SIGNOFF PASS. Release 1.3 lays out the RTL with the pool stage's repair and the ring node's two repairs (design review, rows C21, C22 and C25). Figures that rest on the SRAMs' typical-only models are estimates (see Known weaknesses). The views check below ran in release_007's ``make signoff`` and passed on both levels.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - Edge
     - Pins
     - Span (x, um)
     - Layers
   * - Bottom
     - ``dma_wd_in`` 576, request 114, response 74, ring 34, scan 65, clocks 2, resets 2, in all 867
     - 106.416 to 161.880
     - M5 434, M7 433
   * - Top
     - ``dma_wd_out`` 576
     - 115.712 to 152.520
     - M5 288, M7 288

Pins alternate between M5 and M7, each layer two of its own tracks apart. ``clk`` is at the middle of the bottom edge. ``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.6 um wide, alternating at a pitch of 21.6 um, across the whole block.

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

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and every output to carry 4 fF. A stronger load or a weaker driver is outside what the block is timed for. Inside these budgets the block meets setup with 31.5 ps to spare at SS and hold with 4.6 ps at FF (sign-off).

Clocks
------

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, asynchronous to each other. In mode ``shift`` both run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Clock, late derated at SS from the block's pin
     - Delivered
   * - ``clk``, every flop and SRAM clock pin
     - 479.7 to 539.3 ps, a window of 59.6 ps (limits 595 ps and 100 ps)
   * - ``clk``, early derated at FF
     - 224.1 ps at the earliest sink, 347.0 ps late derated at the latest
   * - ``ring_clk``, its 60 flops
     - 65.3 to 66.7 ps; 34.0 ps early derated at FF

The chip's clock tree must balance the registers that talk to the block to this insertion, because the port budgets assume that both sides see the clock at the same time. The per-level budgets that make up the ``clk`` insertion are given in the specification (section Clocking), the delivered figures by level and sink group in the clock and timing reports (section Clock report), and every sink's arrival in the clock report's full tables (``make clock-report``).

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (``ring_clk`` domain) are active low and asynchronous at the pins. They are independent, and either can be asserted alone or with the other at any time. Each must last at least 4 cycles of its own clock, and every clock must run while a reset is asserted. After ``rst_n`` rises, ``req_ready`` rises within 140 cycles. The interface specification (section Resets) gives what each reset clears.

Scan
----

The block is full scan with 32 chains on ``scan_in`` and ``scan_out``. A chain stays in one clock domain and one level. ASAP7's scan flop has only an inverting output, so a chain can invert between ``scan_in`` and ``scan_out``. The pattern tool must take each chain's polarity from the netlist.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Flops each
   * - 0 to 23
     - Bank *k* holds chains 6 *k* to 6 *k* + 5
     - 690, and 686 on its sixth
   * - 24 to 30
     - Top, ``clk``
     - 743 to 747
   * - 31
     - Top, ``ring_clk``
     - 60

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

A zero-delay shift through every chain of the final netlists passes (``make LEVEL=wfvbc scan-shift-top``).

Pass-through bus
----------------

``dma_wd_out`` is ``dma_wd_in`` delayed by two ``clk`` cycles. The two stages are the neighbour's flops, placed in this block, stage 1 near the bottom edge and stage 2 near the top edge. They have no reset and no enable. The 555 ps budgets above apply to both ends.

Power
-----

The block's grid is on M8 and M9, and its supply pins are that grid. Inside, M7 straps join the banks' M6 straps. The static IR drop from the block's pins to any cell is limited to 3% of the supply per rail, 1.0% inside each bank and 2.0% in the top. The drop of the chip's grid up to the block's pins is not part of this budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Workload power at TT
     - Static IR drop (sign-off)
   * - Bank, each
     - 35.95 mW
     - 0.47% (3.3 mV)
   * - Top, its own cells
     - 10.5 mW
     - 1.82% (12.8 mV) with each bank's own power
   * - Block
     - 154.3 mW
     -

The power is that of the testbench's workload run, as sign-off reports it. The top's own figure is the block's total less the four banks' 35.95 mW each. The IR drop is the worse of the two rails and is figured with 1.5 mW for each SRAM.

Views
-----

``make signoff`` builds the views of both levels in ``build/LEVEL/views`` (``LEVEL`` is ``wfvbc_bank`` or ``wfvbc``), next to the databases of each stage in ``build/LEVEL`` (``6_final.odb`` is the finished layout). The sign-off runs of each level, with their reports, are in ``build/signoff/LEVEL``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Content
     - How it was checked
   * - GDS (``LEVEL.gds``)
     - Full layout; the top's holds the banks. The SRAMs have no layout and stay empty cells
     - Sign-off DRC and LVS on each level
   * - LEF (``LEVEL.lef``)
     - Abstract with the signal pins, the supply pins and blockages on M1 to M9 (the bank: M1 to M6)
     - The bank's LEF is the one that the top was placed and routed on. Both levels' abstracts are read by ``make views-check`` beside the netlist's ports (below)
   * - Liberty (``LEVEL_ss.lib``, ``_tt``, ``_ff``)
     - Timing model at SS, TT and FF, each written in a session of its own from the routed database and its extracted parasitics, from an SDC without the clock's driving cell, with no source latency
     - The bank's views are the ones that the top's sign-off timed against. Flat timing across both levels, which reads the netlists and parasitics instead, also passes. Both levels' models are read by ``make views-check`` (below)
   * - Netlist (``LEVEL.v``)
     - Verilog of the final layout
     - Sign-off equivalence, gate-level testbench and LVS
   * - SPEF (``LEVEL_ss.spef``, ``_tt``, ``_ff``, and ``LEVEL.spef``)
     - Sign-off's extraction of the final layout at each corner, copied after the sign-off run; ``LEVEL.spef`` is the flow's own extraction, from which the Liberty views were written
     - Read by sign-off and by flat timing and the clock report. ASAP7's extraction has one rule set, so the three corners carry the same values
   * - SDC (``LEVEL.func.sdc``, ``LEVEL.shift.sdc``)
     - One file per mode; ``LEVEL.timing.sdc`` is the functional one without ``set_driving_cell``, as the Liberty views were written from it
     - Sign-off's sdc and constrained checks

``make views-check`` loads one level's netlist, abstract and three timing models in one OpenROAD session, after the cells and macros that the level's flow reads, and holds them against each other. On release_007's build the top's netlist, abstract and each corner's model carry the same 1,443 ports (744 inputs, 699 outputs) with the same directions, every abstract pin has a shape (on M5, M7, M8 and M9), the abstract is the die's size (268.272 x 281.34 um), and each model flags ``clk`` and ``ring_clk`` as clocks and has 741 setup, 739 hold and 699 clock-to-output arcs. ``scan_en`` has no arc, since the model's SDC holds it constant, and ``rst_n`` and ``ring_rst_n`` have no hold arc, since the SDC sets their hold false from the port (both reach only a synchronizer). The bank's views pass the same check with 201 ports, 110 setup, 110 hold and 89 clock-to-output arcs. The check does not compare arc values between corners or against sign-off, pin positions against the top's floorplan, the GDS, the SPEF or the mode SDCs.

What rests on the SRAMs' typical-only models, and is therefore an estimate: every SRAM arc in the bank's Liberty views at SS and FF (the typical arcs derated by 10% each way), so the bank's setup and hold through its SRAMs and the hop loop; the SRAM clock pins' load in the bank's tree; the SRAMs' power, and with it the bank's and the top's workload power and IR drop (1.5 mW each SRAM is assumed there). The SRAMs' layout is an empty cell, so the GDS carries no SRAM geometry.

Known weaknesses
----------------

* The SRAMs have only a typical Liberty view, derated by 10% at SS. Every SRAM path and the power are estimates.
* The Liberty views' arcs are scalar values, computed at an ideal edge on each input. A level above that drives a bank input with a slow edge sees that input's setup arc as too kind: in release_003 a 110 ps edge at SS on ``u_bank2``'s ``scan_in[3]`` made the path 41 ps worse in flat timing than in the top's own timing (design review, row C20). Time the boundary flat, as ``make flat-timing`` does, or keep the edges at the bank's inputs sharp.
* The margins are thin. Setup is met by 6.1 ps at SS in the bank, from a tag tracker overlay bit to an allocator clock gate's enable, and flat timing reads the same path in ``u_bank2``. Hold at FF is met by only 0.4 ps in the top, in sign-off and flat, on a scan path between two entries of response FIFO 2 under different clock gates, and by 5.7 ps in the bank alone (8.2 ps inside a bank in flat timing).
* Both levels meet the bank's port budgets in each group and bank in both modes (``make port-budgets``). The thinnest figures are the response's hold at ``u_bank1`` (12.9 ps outside against its minimum of -15 ps, 14.6 ps flat), ``scan_in`` setup in mode ``func`` at ``u_bank2`` (21.1 ps inside, 26.6 ps outside) and ``scan_in`` hold inside the bank (5.8 ps). A bank rebuilt later must keep its inside figures.
* The top's detailed route is the longest step of the flow. In release_007 it took 76.2 minutes on 8 threads after a first pass that left 7,999 violations, and the bank's route took 52.1 minutes after 9,993 in release_006. Both ended with none. A route repair stage stays in the flow for violations that the router leaves, and it had nothing to do on either level.
* The bank's SRAM clock pins arrive at 229.7 to 268.6 ps nominal at SS, against 226.8 to 265.4 ps for its flops (mean 246.4 ps), so the latest lands 3.2 ps after the latest flop and the earliest 16.7 ps before the mean. The hop loop keeps 39.4 ps at SS (``make hop-loop``). With all pool SRAM clock pins at the flops' mean its worst pair of SRAMs would keep 43.6 ps, so the offset now costs the loop about 4 ps.
