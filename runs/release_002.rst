Release 1.1 candidate run
=========================

This run is ``make signoff`` in a clean clone of commit 8ddab7e on 8 threads, with build outputs in an empty folder and its own home folder. Both levels were built to GDS, views and scan shift. It did not end as a release, for three reasons found on the way, and the layout of 8ddab7e is therefore not release 1.1.

* The commit ran both sign-off runs with ``--release --record``. Sign-off refuses that: a release run compares the figures with ``runs/signoff.csv``, which is written only in a run of its own (``SIGNOFF ERROR: CI and releases compare figures with the record``). Each level was therefore signed off by hand on the same build: ``signoff run --record`` first, then ``signoff run --release``. ``make signoff`` no longer takes a record flag, and ``make signoff-record`` writes the record in runs of their own.
* The clock report failed the bank's own clock budget: the SRAM clock pin of ``u_tag/g_way[2]`` lands at 212.6 ps nominal at SS against the floor of 222 ps. The global-route stage balances the SRAM clocks in rounds, and judged only the SRAMs that had taken a step in the round before. In the first round ``u_tag/g_way[2]`` took none at 273.5 ps against the flops' mean of 280.9 ps, the incremental route then moved it to 244.0 ps, and it was never judged again (``5_1_sram_clock.rpt``). Every SRAM is now judged in every round (``flow/common/global_route.tcl``).
* The clock report failed the top's own flop budget of 452 to 520 ps nominal: the top's flops land at 445.5 to 474.2 ps and the stage-1 registers at 423.9 to 428.9 ps. The whole top tree came out 20 to 25 ps earlier in sign-off's extraction than at the tree step's estimate (top flops 492.8 to 524.2 ps late derated at the tree, 467.8 to 497.9 ps at sign-off), where release 1.0 came out 6 to 19 ps earlier. The flat targets hold (below).

Results
-------

* Bank: SIGNOFF PASS, 28 checks passed in the record run and 29 in the release run (``signoff run signoff/wfvbc_bank.toml -j 6 --release``, with the record: 19 of 19), setup +5.5 ps at SS (an SRAM read of ``u_pool/g_ram[1]`` into the gating check of ``u_pool_queue/g_entry[1].u_gate``), hold +4.8 ps at FF, IR drop 0.53%.
* Top: SIGNOFF PASS, 28 checks passed in the record run (``signoff run signoff/wfvbc.toml -j 8 --record``), setup +85.6 ps at SS, hold +3.7 ps at FF, port skew 36.9 ps against 55.6 ps, clock slew 34.1 ps, IR drop 1.85%, DRC, LVS and routing clean. The top's release run (``signoff run signoff/wfvbc.toml -j 6 --release``, in an output folder of its own, on the same build) then gave SIGNOFF PASS with 29 checks passed.
* Own checks on the build, with the scripts of the commit after this record (see below): four-state simulation and design figures pass; the clock report fails on the two budgets above; flat timing passes in both modes (setup +8.5 ps at SS inside ``u_bank0``, hold +3.7 ps at FF in the top). The whole-block scan shift and the bank's scan shift passed on the reordered chains.
* The top's views check failed on its first run: the top's Liberty has no hold arc from ``rst_n`` and ``ring_rst_n``, whose hold the SDC sets false from the port, since both are asynchronous and reach only a synchronizer. The check now passes such inputs, as it passes constant ones, and reads the top's views clean: 1,443 ports in the netlist, the abstract and each corner's model, same directions, 741 setup, 739 hold and 699 clock-to-output arcs a corner. The bank's views check passed.

.. list-table:: Release 1.0 against this run
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release_001
     - release_002
   * - Top hold cells
     - 3,231, 8.85%
     - 1,210, 3.49%
   * - Bank hold cells
     - 2,921, 6.08%
     - 813, 1.77%
   * - Hold at FF, bank / top (sign-off)
     - +4.2 / +0.5 ps
     - +4.8 / +3.7 ps
   * - Setup at SS, bank / top (sign-off)
     - +15.1 / +68.8 ps
     - +5.5 / +85.6 ps
   * - Flat insertion, late derated at SS, and window
     - 476.9 to 538.3 ps, 61.4 ps
     - 445.1 to 523.8 ps, 78.7 ps
   * - Top port skew (sign-off)
     - 25.8 ps at SS, 28.3 ps at FF
     - 36.9 ps
   * - Densest 10 um square of the spine after placement
     - 98.0% (10 over 80%)
     - 73.7%, in the head band; the foot at most 45.7%
   * - Top detailed route: first-pass violations, time
     - 16,679, 86.8 minutes
     - 8,043, 38.0 minutes (first pass 10.1 minutes)
   * - Top tree step
     - 22.6 minutes
     - 32.6 minutes
   * - Placed standard cells, bank / top / whole block
     - 24,903 / 20,343 / 119,955
     - 22,814 / 18,181 / 109,437
   * - Standard-cell area, bank / top
     - 3,500.8 / 3,724.1 um²
     - 3,348.8 / 3,533.4 um²
   * - SLVT share, bank / top / whole block
     - 27.2 / 19.0 / 25.8%
     - 29.8 / 21.4 / 28.4%

The first detailed-route pass left 8,043 violations, at 48.2% of release 1.0's 16,679, mostly on M2 (817 shorts, 1,074 end-of-line keep-outs, 1,299 to recheck) and M3 (600 spacing, 934 to recheck), spread over the spine rather than packed in the foot, and the router cleared them all in its later passes.

Clock by sink group, flat, late derated at SS (``make clock-report``, ``groups.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Group
     - Sinks
     - Earliest (ps)
     - Latest (ps)
   * - Bank flops
     - 16,540
     - 478.6
     - 523.8
   * - Bank SRAM clock pins
     - 32
     - 460.2
     - 512.8
   * - Top flops
     - 4,063
     - 467.8
     - 497.9
   * - Pass-through stage 1 (own branch)
     - 576
     - 445.1
     - 450.3
   * - Pass-through stage 2
     - 576
     - 466.4
     - 485.6

Hold cells by class
-------------------

``make hold-classes`` on this build, against release_001 (``hold_classes.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - release_001
     - release_002
     - Mean skew at FF, release_002
   * - Top, scan
     - 1,841
     - 429 (386 between response-FIFO flops)
     - +36.7 ps
   * - Top, ``dma_wd_in`` into stage 1
     - 1,152
     - 576
     - -1.9 ps
   * - Top, request port
     - 225
     - 202
     - +54.3 ps
   * - Top, other classes
     - 13
     - 3
     - 
   * - Bank, scan
     - 2,412
     - 344
     - +20.9 ps
   * - Bank, input ports
     - 297
     - 287
     - +15.5 ps
   * - Bank, SRAM pins
     - 211
     - 179
     - +20.3 ps
   * - Bank, other
     - 1
     - 3
     - 

Stage 1 now captures 1.9 ps before its reference launches at FF, where it captured 54 ps after, and takes one cell a bit instead of two: with both derates, the uncertainty and the library hold against a short input path, a register at the reference still needs about 40 ps of delay (specification, section Clocking). The top's remaining shift cells sit between response-FIFO flops, whose gated entries and ungated selects still lie 37 ps apart on average; no leaf was slow enough to be split.

Port budgets
------------

``make port-budgets`` (the commit after this record, which reads each group's budget from the bank's SDC of each mode) found every group of every bank met by both sides in both modes (``port_budgets.tsv``). The thinnest are ``scan_in`` at setup in mode ``func`` (11.9 ps inside, 12.9 ps outside at u_bank2, flat 29.5 ps) and the response at hold (15.7 ps inside, 20.0 ps outside against the minimum of -15 ps, flat 16.9 ps). The bank's setup from ``scan_in`` is 5 ps thinner than the 17 ps that the split expected from release 1.0; the path was not analysed further.

Time
----

Bank flow about 50 minutes, of which detailed route 32.8. Top flow about 85 minutes: the tree 32.6, detailed route 38.0. Bank record and release runs about 10 minutes each, the top's record run 22 minutes.

What was not run
----------------

No ``make signoff`` ended with every step passing, so this is no release.  The record of both levels in ``runs/signoff.csv`` is this run's.
