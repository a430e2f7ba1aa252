Whitefish-VBC clock and timing reports
======================================

These are the project's own reports on the released design, beside the sign-off runs of each level. All figures come from the build of release_007 (release 1.3, records at commit 8030ea4), whose bank is release_006's layout, except where a section names release_006. The report scripts of 8030ea4 read it outside the ``make signoff`` run, on the extracted parasitics of sign-off's record run of the top and the bank's release run of 0b1b73d (``build/signoff-record``, the same layout as the release run's). Short excerpts are committed in ``runs/release_007``. The make targets named below write the full reports into ``build/own_checks``, and for this build they were written into ``build/own_checks_extra``.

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
     - 487.6 to 535.9
     - 48.3
     - 251.6
     - 329.8
   * - Bank SRAM clock pins
     - 32
     - 490.6 to 539.3
     - 48.7
     - 268.2
     - 347.0
   * - Top flops, without the pass-through stages
     - 4,063
     - 499.7 to 532.7
     - 33.0
     - 255.4
     - 317.8
   * - Pass-through stage 1 (port registers)
     - 576
     - 479.7 to 484.9
     - 5.2
     - 224.1
     - 259.4
   * - Pass-through stage 2
     - 576
     - 493.2 to 523.3
     - 30.1
     - 256.2
     - 315.6
   * - Every ``clk`` sink
     - 21,791
     - 479.7 to 539.3
     - 59.6 (limit 100)
     - 224.1
     - 347.0
   * - ``ring_clk`` sinks
     - 60
     - 65.3 to 66.7
     - 1.4
     - 34.0
     - 40.6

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
     - 252.6 to 260.8
     - 8.2
     - 127.8
     - 156.4
   * - Top flops, without the pass-through stages
     - 4,063
     - 499.7 to 532.7
     - 33.0
     - 255.4
     - 317.8
   * - Pass-through stage 1
     - 576
     - 479.7 to 484.9
     - 5.2
     - 224.1
     - 259.4
   * - Pass-through stage 2
     - 576
     - 493.2 to 523.3
     - 30.1
     - 256.2
     - 315.6

The budgets of each level are judged on late nominal arrivals at SS (specification, section Clocking), and all are met:

* the bank's sinks at 226.8 to 268.6 ps (range 222 to 285 ps), with its SRAM clock pins at 229.7 to 268.6 ps, at most 3.2 ps after its latest flop (offset limit 20 ps)
* the bank clock pins at 240.5 to 248.4 ps (range 228 to 250 ps)
* the top's 4,639 flops other than the port registers at 469.7 to 507.3 ps (range 452 to 520 ps)
* the port registers, pass-through stage 1, at 456.9 to 461.8 ps (range 440 to 480 ps)

The latest sink is the clock pin of ``u_bank1``'s pool SRAM ``g_ram[3]``, whose offset from the mean is +25.9 ps. The latest flop is ``u_bank1/u_alloc/g_group[26].word[11]`` (+22.5 ps), and the top's latest is ``gen_fifo[1].u_fifo/gen_entry[6].entry[4]`` (+19.3 ps). Pass-through stage 1 has a branch of its own and holds the earliest ``clk`` sinks, while stage 2 lands among the top's flops (``u_passthrough/data_out``, +9.8 ps at the latest). The bank's own rows are those of its layout, the same as in release_006. The top alone gives its flops the same arrivals as the flat run, since both read the same extracted parasitics of the top. The load of the SRAM clock pins comes from the SRAMs' typical-only models.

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
     - 35.1
     - 88.3
     - 28.1
     - 38.3
     - 20.0
   * - ``func``, FF
     - 319.9
     - 253.5
     - 316.2
     - 8.2
     - 14.6
     - 0.4
   * - ``shift``, SS
     - 8,895.1
     - 7,424.1
     - 5,663.5
     - 28.1
     - 38.3
     - 20.0
   * - ``shift``, FF
     - 9,208.9
     - 7,642.5
     - 5,796.4
     - 8.2
     - 14.6
     - 0.4

All items pass, with full parasitics on each driver that has a load, and the run ends with FLAT TIMING PASS. The worst paths of mode ``func``:

* Setup inside, SS: ``u_bank2/u_tag/u_tracker/overlay[2]`` to the enable of the clock gate of ``u_bank2/u_alloc/g_group[29]``, as in the bank's own sign-off (+6.1 ps both ways).
* Setup across, SS: ``scan_in[14]`` to a scan input inside ``u_bank2`` (+35.1 ps). These paths carry no data in mode ``func``. The worst functional crossing, ``init_done`` of ``u_bank2`` to the register bridge's answer register, keeps 304.7 ps (``make port-budgets``). The top's sign-off reads its worst setup, +76.8 ps, on the same kind of path (``scan_in[17]`` to ``u_bank2``'s ``scan_in[5]``), on the bank's views and the port budget.
* Setup top, SS: ``resp_ready`` to ``u_dispatch/credit[1][3]`` (+88.3 ps).
* Hold top, FF: ``gen_fifo[2].u_fifo/gen_entry[11].entry[46]`` to the scan input of ``gen_entry[7].entry[37]`` (+0.4 ps), a scan path between entries of a response FIFO under different clock gates, whose capture clock lands about 45 ps after the launch clock. The same figure is the top's sign-off hold.
* Hold inside, FF: between two ``u_bank2/u_pool_queue`` entries on a scan path (+8.2 ps). The bank's own sign-off reads +5.7 ps, on a path from ``scan_in[0]`` that flat timing counts as a crossing.

The excerpt ``runs/release_007/flat_paths_excerpt.txt`` holds the full reports of the worst setup path inside a bank at SS and the worst hold path in the top at FF, with the clock paths expanded.

Port budgets
------------

``make port-budgets`` sets the bank's port budgets beside what each level delivered, for every group of ports and every bank in both modes at SS and FF. *Inside* is the bank's own worst slack on its SDC, *outside* what the top leaves on its segment against the budget, and *flat* the worst flat slack through the group's pins (specification, section Partition budgets as delivered, defines each). The reference is the mean clock arrival at each bank's registers: 474.2 to 481.9 ps at SS and 282.8 to 293.3 ps at FF. All figures are positive, and both sides meet the budgets of each group and bank. The thinnest in mode ``func`` are these.

.. list-table:: Thinnest port budget figures, mode ``func`` (ps)
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Group and check
     - Budget outside
     - Inside
     - Outside
     - Flat
   * - ``scan_in`` hold, ``u_bank1``
     - minimum 0
     - 5.8
     - 35.6
     - 50.4
   * - Response hold, ``u_bank1``
     - minimum -15
     - 18.5
     - 12.9
     - 14.6
   * - Request hold, ``u_bank0``
     - minimum 0
     - 14.4
     - 33.9
     - 64.4
   * - ``scan_in`` setup, ``u_bank2``
     - 880
     - 21.1
     - 26.6
     - 35.1

The inside figures are the same for every bank. The whole table, with the worst flat path of each group and bank, is in ``runs/release_007/port_budgets.tsv``.

Hold cells by class
-------------------

``make hold-classes`` counts the hold cells of both final layouts and classes each by the worst path through it at FF. The top holds 1,177 cells (120.1 um², 3.34% of its standard-cell area, release_007) and the bank 812 (59.2 um², 1.75%, its layout of release_006).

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
     - 44.4
   * - Top
     - Scan, 346 of them between response FIFO flops
     - 389
     - 13.4
   * - Top
     - Request port
     - 189
     - 11.8
   * - Top
     - Bank outputs (``u_bank0`` and ``u_bank1``)
     - 14
     - 57.8
   * - Top
     - ``ring_in_data`` into the ring node
     - 8
     - 50.7
   * - Top
     - Response port (``resp_ready``)
     - 1
     - 52.1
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

Stage 1 keeps one cell a bit, since its flops are clocked 2.9 ps before the reference on average at FF, too close for the derate, the 8 ps uncertainty and the flop's hold time without a delay cell. The summary is in ``runs/release_007/hold_classes.txt``.

Hop loop
--------

``make hop-loop`` times the bank's hop loop at SS on its final layout and sign-off's parasitics; it was run on release_006's build, whose bank release 1.3 keeps. The worst hop path runs from the clock of ``u_pool/g_ram[0]`` to ``addr_in[3]`` of ``u_pool/g_ram[1]``, 1,005.0 ps from the launching clock pin to the setup point, and keeps 39.4 ps. Its SRAM access is 239.8 ps derated (the typical model's 218.0 ps times 1.1). The bank's SRAM clock pins arrive at 229.7 to 268.6 ps nominal against the flops' 226.8 to 265.4 ps (mean 246.4 ps). With all pool SRAM clock pins at the flops' mean the worst pair would keep 43.6 ps. The summary and the path are in ``runs/release_006/hop_loop.txt``.
