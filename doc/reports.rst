Whitefish-VBC clock and timing reports
======================================

These are the project's own reports on the released design, beside the sign-off runs of each level. All figures come from the build of release_006 (release 1.2, commit 03e037f). The report scripts of that commit read it outside the ``make signoff`` run, on the extracted parasitics of sign-off's record runs (``build/signoff-record``, the same layout as the release run's). Short excerpts are committed in ``runs/release_006``. The make targets named below write the full reports into ``build/own_checks``, and for this build they were written into ``build/own_checks_extra``.

Clock report
------------

``make clock-report`` times every flop and SRAM clock pin of both levels, and every ``ring_clk`` sink, once flat (both netlists with their extracted parasitics) and once for each level alone, in a session of its own for each corner. It writes, in ``build/own_checks/clock_report``:

* ``CORNER.sinks.tsv`` (flat) and ``LEVEL_CORNER.sinks.tsv``: every sink with its late and early arrival, derated as the SDC sets it (5% each way) and nominal, and its offset from the mean late derated arrival of its level's ``clk`` sinks, which is the skew at that sink;
* ``groups.tsv`` and ``summary.txt``: the summary below, and the judged items of section Clocking of the specification;
* ``CORNER.tsv`` and ``LEVEL_CORNER.tsv``: the tables that the judgement reads.

Arrivals count from the ``clk`` port with its driver, or from the bank's clock pin for the bank alone, in ps. *Late* is the latest late arrival and *early* the earliest early arrival of the group, both derated. *Spread* is the late spread of the group.

The flat ``clk`` insertion and its window stay inside their limits of 595 ps and 100 ps, and the report ends with CLOCK REPORT PASS.

.. list-table:: Flat, both levels
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Sink group
     - Sinks
     - Late at SS
     - Spread at SS
     - Early at FF
     - Late at FF
   * - Bank flops (four banks)
     - 16,544
     - 483.1 to 535.1
     - 52.0
     - 251.3
     - 329.4
   * - Bank SRAM clock pins
     - 32
     - 486.1 to 538.4
     - 52.3
     - 267.9
     - 346.6
   * - Top flops, without the pass-through stages
     - 4,063
     - 499.8 to 533.6
     - 33.8
     - 250.0
     - 319.1
   * - Pass-through stage 1 (port registers)
     - 576
     - 478.3 to 484.8
     - 6.5
     - 224.0
     - 260.7
   * - Pass-through stage 2
     - 576
     - 497.8 to 521.1
     - 23.3
     - 258.8
     - 313.7
   * - Every ``clk`` sink
     - 21,791
     - 478.3 to 538.4
     - 60.1 (limit 100)
     - 224.0
     - 346.6
   * - ``ring_clk`` sinks
     - 60
     - 66.2 to 67.5
     - 1.3
     - 34.4
     - 41.3

.. list-table:: Each level alone
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Sink group
     - Sinks
     - Late at SS
     - Spread at SS
     - Early at FF
     - Late at FF
   * - Bank flops, from the bank's clock pin
     - 4,136
     - 238.1 to 278.7
     - 40.6
     - 125.0
     - 174.8
   * - Bank SRAM clock pins, from the bank's clock pin
     - 8
     - 241.2 to 282.0
     - 40.8
     - 141.6
     - 192.0
   * - Bank clock pins, seen from the top
     - 4
     - 248.1 to 260.1
     - 12.0
     - 127.4
     - 156.1
   * - Top flops, without the pass-through stages
     - 4,063
     - 499.8 to 533.6
     - 33.8
     - 250.0
     - 319.1
   * - Pass-through stage 1
     - 576
     - 478.3 to 484.8
     - 6.5
     - 224.0
     - 260.7
   * - Pass-through stage 2
     - 576
     - 497.8 to 521.1
     - 23.3
     - 258.8
     - 313.7

The budgets of each level are judged on late nominal arrivals at SS (specification, section Clocking), and all are met:

* the bank's sinks at 226.8 to 268.6 ps (range 222 to 285 ps), with its SRAM clock pins at 229.7 to 268.6 ps, at most 3.2 ps after its latest flop (offset limit 20 ps)
* the bank clock pins at 236.2 to 247.7 ps (range 228 to 250 ps)
* the top's 4,639 flops other than the port registers at 474.1 to 508.2 ps (range 452 to 520 ps)
* the port registers, pass-through stage 1, at 455.6 to 461.8 ps (range 440 to 480 ps)

The latest sink is the clock pin of ``u_bank0``'s pool SRAM ``g_ram[3]``, whose offset from the mean is +27.1 ps. The latest flop is ``u_bank0/u_alloc/g_group[26].word[11]`` (+23.7 ps), and the top's latest is ``gen_fifo[1].u_fifo/gen_entry[0].entry[43]`` (+22.2 ps). Pass-through stage 1 has a branch of its own and holds the earliest ``clk`` sinks, while stage 2 lands among the top's flops (``u_passthrough/data_out``, +9.7 ps at the latest). The top alone gives its flops the same arrivals as the flat run, since both read the same extracted parasitics of the top. The load of the SRAM clock pins comes from the SRAMs' typical-only models.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the bank's and reads the extracted parasitics of both, then times both modes at SS and at FF, each in a session of its own. It judges the worst slack, the parasitics' coverage and the worst paths through the banks' pins, and it writes the worst path of each place in full to ``build/own_checks/flat_timing/MODE.CORNER.paths.txt``. A path is *inside* when both its ends are in one bank, *across* when one end is in a bank and the other in the top, and *top* when neither is.

.. list-table:: Worst slack by place (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode, corner
     - Setup inside
     - Setup across
     - Setup top
     - Hold inside
     - Hold across
     - Hold top
   * - ``func``, SS
     - 6.1
     - 45.3
     - 34.7
     - 28.1
     - 40.2
     - 9.9
   * - ``func``, FF
     - 319.9
     - 268.5
     - 284.4
     - 8.2
     - 14.5
     - 4.6
   * - ``shift``, SS
     - 8,895.1
     - 7,434.3
     - 5,662.9
     - 28.1
     - 40.2
     - 9.9
   * - ``shift``, FF
     - 9,208.9
     - 7,657.5
     - 5,807.9
     - 8.2
     - 14.5
     - 4.6

All items pass, with full parasitics on each driver that has a load, and the run ends with FLAT TIMING PASS. The worst paths of mode ``func``:

* Setup inside, SS: ``u_bank2/u_tag/u_tracker/overlay[2]`` to the enable of the clock gate of ``u_bank2/u_alloc/g_group[29]``, as in the bank's own sign-off (+6.1 ps both ways).
* Setup across, SS: ``scan_in[13]`` to a scan input inside ``u_bank2`` (+45.3 ps). These paths carry no data in mode ``func``. The worst functional crossing, ``init_done`` of ``u_bank2`` to the register bridge's answer register, keeps 303.5 ps (``make port-budgets``).
* Setup top, SS: ``resp_ready`` to ``gen_fifo[0].u_fifo/count[2]`` (+34.7 ps). The top's sign-off, on the bank's views, reads +31.5 ps for the same path.
* Hold top, FF: ``gen_fifo[2].u_fifo/write_select[6]`` to the scan input of ``write_select[4]`` (+4.6 ps), a scan path between response FIFO flops whose clock pins differ by about 38 ps. The same figure is the top's sign-off hold.
* Hold inside, FF: between two ``u_bank1/u_pool_queue`` entries on a scan path (+8.2 ps). The bank's own sign-off reads +5.7 ps, on a path from ``scan_in[0]`` that flat timing counts as a crossing.

The excerpt ``runs/release_006/flat_paths_excerpt.txt`` holds the full reports of the worst setup path inside a bank at SS and the worst hold path in the top at FF, with the clock paths expanded.

Port budgets
------------

``make port-budgets`` sets the bank's port budgets beside what each level delivered, for every group of ports and every bank in both modes at SS and FF. *Inside* is the bank's own worst slack on its SDC, *outside* what the top leaves on its segment against the budget, and *flat* the worst flat slack through the group's pins (specification, section Partition budgets as delivered, defines each). The reference is the mean clock arrival at each bank's registers: 469.9 to 481.1 ps at SS and 282.5 to 293.0 ps at FF. All figures are positive, and both sides meet the budgets of each group and bank. The thinnest in mode ``func`` are these.

.. list-table:: Thinnest port budget figures, mode ``func`` (ps)
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Group and check
     - Budget outside
     - Inside
     - Outside
     - Flat
   * - ``scan_in`` hold, ``u_bank0``
     - minimum 0
     - 5.8
     - 29.5
     - 51.8
   * - Response hold, ``u_bank1``
     - minimum -15
     - 18.5
     - 9.8
     - 14.5
   * - Request hold, ``u_bank0``
     - minimum 0
     - 14.4
     - 34.4
     - 64.6
   * - ``scan_in`` setup, ``u_bank2``
     - 880
     - 21.1
     - 24.6
     - 45.3

The inside figures are the same for every bank. The whole table, with the worst flat path of each group and bank, is in ``runs/release_006/port_budgets.tsv``.

Hold cells by class
-------------------

``make hold-classes`` counts the hold cells of both final layouts and classes each by the worst path through it at FF. The top holds 1,247 cells (127.3 um², 3.53% of its standard-cell area) and the bank 812 (59.2 um², 1.75%).

.. list-table:: Hold cells by class
   :header-rows: 1
   :widths: 20 40 15 25

   * - Level
     - Class
     - Cells
     - Worst slack at FF (ps)
   * - Top
     - ``dma_wd_in`` into pass-through stage 1, one a bit
     - 576
     - 41.9
   * - Top
     - Scan, 378 of them between response FIFO flops
     - 417
     - 15.3
   * - Top
     - Request port
     - 210
     - 9.7
   * - Top
     - Bank outputs (``u_bank0`` and ``u_bank1``)
     - 34
     - 55.8
   * - Top
     - ``ring_in_data`` into the ring node
     - 8
     - 50.0
   * - Top
     - Response port (``resp_ready``)
     - 2
     - 50.2
   * - Bank
     - Scan
     - 328
     - 8.8
   * - Bank
     - Input ports (mostly ``req_data``)
     - 272
     - 14.3
   * - Bank
     - SRAM inputs
     - 212
     - 14.4

Stage 1 keeps one cell a bit, since its flops are clocked 2.5 ps before the reference on average at FF, too close for the derate, the 8 ps uncertainty and the flop's hold time without a delay cell. The summary is in ``runs/release_006/hold_classes.txt``.

Hop loop
--------

``make hop-loop`` times the bank's hop loop at SS on its final layout and sign-off's parasitics. The worst hop path runs from the clock of ``u_pool/g_ram[0]`` to ``addr_in[3]`` of ``u_pool/g_ram[1]``, 1,005.0 ps from the launching clock pin to the setup point, and keeps 39.4 ps. Its SRAM access is 239.8 ps derated (the typical model's 218.0 ps times 1.1). The bank's SRAM clock pins arrive at 229.7 to 268.6 ps nominal against the flops' 226.8 to 265.4 ps (mean 246.4 ps). With all pool SRAM clock pins at the flops' mean the worst pair would keep 43.6 ps. The summary and the path are in ``runs/release_006/hop_loop.txt``.
