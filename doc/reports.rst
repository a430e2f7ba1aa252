Whitefish-VBC clock and timing reports
======================================

These are the project's own reports on the released design, beside the sign-off runs of each level. All figures come from the build of the release run release_001 (``make signoff`` in a clean clone of commit 22a15b0), read by the report scripts of the commits after the release (e7b4fd0, and the next commit for the pass-through group of the clock report) after the run had ended. The release commit's own checks gave the same verdicts and judged figures in the run itself. Short excerpts are committed in ``runs/release_001``; the full reports are written into ``build/own_checks`` by the make targets named below.

Clock report
------------

``make clock-report`` times every flop and SRAM clock pin of both levels, and every ``ring_clk`` sink, once flat (both netlists with their extracted parasitics) and once for each level alone, in a session of its own for each corner. It writes, in ``build/own_checks/clock_report``:

* ``CORNER.sinks.tsv`` (flat) and ``LEVEL_CORNER.sinks.tsv``: every sink with its late and early arrival, derated as the SDC sets it (5% each way) and nominal, and its offset from the mean late derated arrival of its level's ``clk`` sinks, which is the skew at that sink;
* ``groups.tsv`` and ``summary.txt``: the summary below, and the judged items of section Clocking of the specification;
* ``CORNER.tsv`` and ``LEVEL_CORNER.tsv``: the tables that the judgement reads.

Arrivals count from the ``clk`` port with its driver, or from the bank's clock pin for the bank alone, in ps. *Late* is the latest late arrival and *early* the earliest early arrival of the group, both derated. *Spread* is the late spread of the group.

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
     - 16,540
     - 482.7 to 522.7
     - 40.0
     - 244.7
     - 330.7
   * - Bank SRAM clock pins
     - 32
     - 476.9 to 538.3
     - 61.4
     - 256.0
     - 328.0
   * - Top flops, without the pass-through stages
     - 4,063
     - 477.5 to 533.2
     - 55.7
     - 236.1
     - 331.3
   * - Pass-through stages (``u_passthrough``)
     - 1,152
     - 496.7 to 526.3
     - 29.6
     - 265.6
     - 324.6
   * - Every ``clk`` sink
     - 21,787
     - 476.9 to 538.3
     - 61.4 (limit 100)
     - 236.1
     - 331.3
   * - ``ring_clk`` sinks
     - 59
     - 64.9 to 66.6
     - 1.7
     - 33.8
     - 40.8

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
     - 4,135
     - 243.9 to 276.3
     - 32.4
     - 128.2
     - 178.4
   * - Bank SRAM clock pins, from the bank's clock pin
     - 8
     - 238.1 to 292.0
     - 53.9
     - 139.5
     - 175.7
   * - Bank clock pins, seen from the top
     - 4
     - 241.5 to 250.1
     - 8.6
     - 117.6
     - 154.0
   * - Top flops, without the pass-through stages
     - 4,063
     - 477.5 to 533.2
     - 55.7
     - 236.1
     - 331.3
   * - Pass-through stages
     - 1,152
     - 496.7 to 526.3
     - 29.6
     - 265.6
     - 324.6

The budgets of each level are judged on late nominal arrivals at SS (specification, section Clocking): the bank's sinks at 226.8 to 278.1 ps, the bank clock pins at 230.0 to 238.2 ps and the top's flops at 454.7 to 507.8 ps, all inside. The latest sink is the clock pin of ``u_bank0``'s first pool SRAM, whose offset from the mean is +35.5 ps; the latest flop is ``u_dispatch/bank_req_valid[3]`` (+30.4 ps). The pass-through stages are among the top's latest flops (``u_passthrough/stage``, +23.5 ps). The top alone gives its flops the same arrivals as the flat run, since both read the same extracted parasitics of the top. The load of the SRAM clock pins comes from the SRAMs' typical-only models.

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
     - 15.1
     - 32.6
     - 71.6
     - 24.8
     - 39.4
     - 10.7
   * - ``func``, FF
     - 353.0
     - 246.0
     - 342.5
     - 6.3
     - 14.1
     - 0.5
   * - ``shift``, SS
     - 8,904.1
     - 7,421.6
     - 5,646.9
     - 24.8
     - 39.4
     - 10.7
   * - ``shift``, FF
     - 9,242.0
     - 7,635.0
     - 5,791.8
     - 6.3
     - 14.1
     - 0.5

The worst paths of mode ``func``:

* Setup inside, SS: ``u_bank0/u_alloc/g_group[13].word[4]`` to ``u_bank0/u_alloc/pick_word[2]``, the allocator's free-index search, as in the bank's own sign-off (+15.1 ps both ways).
* Setup across, SS: ``scan_in[17]`` to a scan input inside ``u_bank2`` (+32.6 ps). These paths carry no data in mode ``func``; the worst functional crossing, ``init_done`` of ``u_bank2`` to the register ring's answer register, keeps 267.5 ps (specification, section Partition budgets as delivered).
* Setup top, SS: ``resp_ready`` to ``u_dispatch/credit[2][3]`` (+71.6 ps; the top's sign-off, on the bank's views, reads +68.8 ps for the same path).
* Hold top, FF: ``gen_fifo[3]`` entry to its ``read_select[3]`` scan input (+0.5 ps), a scan path between response FIFO flops whose clocks differ by about 42 ps (``make hold-classes`` on closure_001). The same figure is the top's sign-off hold.
* Hold inside, FF: ``u_bank0/u_pool_queue`` to a scan input of ``u_bank0/u_alloc`` (+6.3 ps); alone the bank reads +4.2 ps.

The excerpt ``runs/release_001/flat_paths_excerpt.txt`` holds the full reports of the worst setup path inside a bank at SS and the worst hold path in the top at FF, with the clock paths expanded.

Port budgets
------------

``make port-budgets`` sets the bank's port budgets beside what each level delivered for every group of ports and every bank; the table and what it shows are in the specification, section Partition budgets as delivered, and in ``runs/release_001/port_budgets.tsv``.
