Release 1.1 candidate run, second
=================================

This run is a clean clone of commit 56790a1 (the top's clock trim on extracted wires, the clock report's port-register budget), built on 8 threads into an empty folder with its own home folder, the bank first and then the top, with a ``signoff run --record`` of each level in an output folder of its own (``build/signoff-record``). It is no release: the top fails sign-off on hold and slew.

The bank's first build stopped at its fill stage. The ECO's setup repair (``repair_timing -setup -sequence vt_swap``) had ended in its last-gasp phase, which resizes whatever the sequence says: it took ``u_alloc/place1571`` from BUFx4f to BUFx12f on the routed bank, the cell overlapped its neighbour, and the fill stage's placement check stopped (DPL-0033). Commit 7b76f08 skips that phase and stops the ECO stage on any change of size or function; on the same bank's extracted wires the threshold-voltage swaps alone took setup at SS from -10.5 to +7.2 ps (29 swaps, none resized). The clone was brought to 7b76f08, which changes ``flow/common/eco.tcl`` only, and ``make`` redid the bank's ECO stage and every stage after it, then built the top. Everything below is from 7b76f08's files, but the build did not start from an empty folder at that commit.

Before the run, the trim was tried on release_002's routed top (``flow/common/eco.tcl`` on its ``5_3_antenna.odb``, output in a scratch folder): the top flops' middle went from 482.4 to 498.2 ps (target 496.4) with three swaps, the port registers' from 447.2 to 472.0 ps with one, setup at SS from +71.4 to +69.2 ps, hold at FF unchanged at +3.7 ps. The first try aimed the port registers' middle rather than their earliest flop at the floor and left the earliest at 462.1 ps derated, 440.1 ps nominal; the trim now keeps the earliest flop 3 ps above 462 ps derated.

Results
-------

* Bank: SIGNOFF PASS in the record run (28 checks passed; record not compared in a record run): setup +7.2 ps at SS, hold +4.5 ps at FF, IR drop 0.52%, 22,816 cells, SLVT 29.8%, 813 hold cells (1.77%). The global-route SRAM balance, now judging every SRAM each round, stepped ``u_tag/g_way[2]`` (244.0 ps in release_002, 278.8 ps here on global-route parasitics), and ``u_pool/g_ram[3]``, which the incremental route had moved early, took one step of 44.5 ps and landed 26.2 ps after the flops' mean (``bank_sram_clock.txt``). The bank's clock report passes: every sink 230.2 to 271.9 ps nominal (budget 222 to 285), SRAM pins 242.5 to 271.9 ps against flops 230.2 to 263.0 ps (offset limit 20 ps).
* Top: SIGNOFF FAIL in the record run (26 passed; slack and electrical failed). Hold misses at SS by 11.5 ps on 135 endpoints (301 ps in all), at TT on one endpoint by 6.5 ps and at FF on two by 6.5 ps, the worst ``scan_in[30]`` to ``gen_fifo[2].u_fifo/gen_entry[2].entry[16]``'s scan input; 15 pins exceed the 0.32 ns slew limit at SS (worst 0.334 ns at ``gen_fifo[3].u_fifo/_2196_/A1``), 12 at FF. Setup +37.9 ps at SS. DRC, LVS, routing, IR, clocks, gate-level bench, mutants, equivalence and crossings pass.
* Own checks on this build (sign-off's outputs read from ``build/signoff-record``): clock report PASS, design figures PASS, four-state PASS, flat timing FAIL (below). The clock budgets that failed in release_002 are met: top flops 469.4 to 506.3 ps nominal (budget 452 to 520), port registers 440.8 to 447.2 ps (budget 440 to 480, 0.8 ps inside), partition pins 229.6 to 239.7 ps, bank sinks as above; flat 462.9 to 533.6 ps late derated at SS (limit 595 ps), window 70.7 ps (limit 100 ps).
* Scan shift of the bank and of the whole block passed on the final netlists.

Where the top's hold went
-------------------------

.. list-table:: Worst hold on the top, by stage (ps; 5_1 before and after the global-route repair, 5_3 on extracted wires)
   :header-rows: 1
   :widths: 40 15 15

   * - Point
     - SS
     - FF
   * - Global route, before its repair
     - +4.4
     - +0.3
   * - Global route, end of stage (after repair, legalization, the SDC read again and the incremental route closed)
     - -8.2 (310 endpoints)
     - -5.8 (17)
   * - Extracted, before the clock trim
     - -23.0 (395)
     - -10.4 (2)
   * - After the clock trim (register chain +6.2 ps, one swap)
     - -24.2 (418)
     - -10.7 (2)
   * - After 419 hold swaps of the ECO
     - -11.1 (122)
     - -7.2 (2)
   * - Sign-off
     - -11.5 (135)
     - -6.5 (2)

The global-route stage's hold repair reached +8.0 ps (its margin) on 157 endpoints with 87 cells, and the same stage's closing steps then left 310 endpoints failing: release_002's same steps had gone from +0.6 / -1.4 to +12.9 / +5.5 ps. The failing endpoints are the inputs timed from the reference register (``dma_wd_in`` into pass-through stage 1, ``scan_in`` into the response FIFOs' scan inputs) and scan paths between FIFO flops.

The cause found after the run: the tree's repair and the global-route stage read the SDC before they estimate the wires, and the SDC's ``at_mean_arrival`` takes as the inputs' reference the register nearest the mean clock arrival at the moment it is read. Those stages therefore picked their reference on arrivals without wires and repaired the inputs' hold against it. A fresh session of the tree's repaired database (``4_2_cts_repair.odb``), with the SDC read after the placement estimate as sign-off reads it after extraction, takes another reference and reads hold 11.8 ps short at SS (``u_passthrough/stage[15]``) and 4.5 ps short at FF; the global-route database read the same way is 11.4 ps short at SS. The global-route stage's own read at its end explains the drop from +8.0 to -8.2 ps. The stages now read the SDC after the estimate (the commit after this record). The tree's repair stage alone was run again with that change on this build's ``4_1_scan_order.odb``, in a scratch folder: it found 1,380 endpoints short of hold where this run's had found far fewer, and left 1,123 hold cells (3.2% of the cell area) against 591, about as many as release_002's 1,158. A fresh session of that database, the SDC read after the placement estimate, reads hold +21.3 ps at SS and +6.9 ps at FF (the repair's margin is 8 ps). The later stages were not run with the change in this record (see the top trial in the run table). Two further differences from release_002:

* read with wires, the reference is ``gen_fifo[2].u_fifo/gen_entry[0].entry[7]`` after the tree's repair and ``gen_fifo[2].u_fifo/gen_entry[4].entry[53]`` at global route, so it changes from stage to stage, and every input's hold moves with its early arrival;
* the tree step left pass-through stage 1 50 ps ahead of the top flops' middle on placement estimates (477.0 against 527.0 ps; aimed at 35 ps, 4.5 ps off after trimming), so the tree's hold repair gave stage 1 no cells; the top has 678 hold cells (1.99%) against 1,210 in release_002, 121 of them on ``dma_wd_in`` against 576.

The slew misses sit on nets of the response FIFOs; the worst, into ``gen_fifo[3].u_fifo/_2196_``, is driven by ``gen_fifo[3].u_fifo/place4954``, a BUFx5 that placement added. The ECO swapped no cell in the FIFOs, so the swaps are not the cause; the cause was not analysed further.

What was not done
-----------------

* The top was not rebuilt with a fix, so release 1.1 is not signed off. What the next attempt needs: find which of the global-route stage's closing steps loses 16 ps of hold (a hold report after each of them), repair hold again after the last one, and give the top's inputs a hold margin that covers the move from global-route to extracted parasitics (15 ps at SS on these paths here, 1.5 ps in release_002); find the cause of the slew misses.
* ``runs/signoff.csv`` keeps release_002's figures: a record of a failing top is not one to release against.
* The release checks were not run: no ``signoff run --release``, no ``make signoff``, no views check of these views.

Flat timing and port budgets
----------------------------

Both ran on this build after the record runs, with sign-off's outputs read from ``build/signoff-record``. Flat timing FAILS: hold at SS -17.9 ps on 405 endpoints and at FF -5.8 ps on two (the top's misses above), and setup at SS -2.7 ps on one endpoint, ``scan_in[15]`` into ``u_bank2/u_input/in_data[64]``'s scan input. ``make port-budgets`` finds every group of every bank met by both sides in both modes (``port_budgets.tsv``), but thinly: ``scan_in`` setup at u_bank2 in mode ``func`` keeps 14.7 ps inside and 0.8 ps outside (12.9 ps in release_002), and the response's hold at u_bank1 1.6 ps outside (20.0 ps). Both follow from the top's flops, and with them the inputs' reference register, landing about 14 ps later against the bank pins than in release_002: the tree aims the top's middle at the banks' middle, which ``u_pool/g_ram[3]``'s late SRAM pin raised from 249.5 to 263.6 ps, and the ECO's trim aims there too. Flat setup on that path is 2.7 ps short although both sides meet their budget: the budgets are judged on each level's own views, and flat timing reads both netlists with their parasitics.

.. list-table:: Release 1.0, release_002 and this run
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release_001
     - release_002
     - release_003
   * - Top hold cells
     - 3,231, 8.85%
     - 1,210, 3.49%
     - 678, 1.99% (hold fails)
   * - Bank hold cells
     - 2,921, 6.08%
     - 813, 1.77%
     - 813, 1.77%
   * - Hold at FF, bank / top (sign-off)
     - +4.2 / +0.5 ps
     - +4.8 / +3.7 ps
     - +4.5 / -6.5 ps
   * - Setup at SS, bank / top (sign-off)
     - +15.1 / +68.8 ps
     - +5.5 / +85.6 ps
     - +7.2 / +37.9 ps
   * - Flat insertion, late derated at SS, and window
     - 476.9 to 538.3 ps, 61.4 ps
     - 445.1 to 523.8 ps, 78.7 ps
     - 462.9 to 533.6 ps, 70.7 ps
   * - Clock report (own budgets)
     - pass
     - fail (two budgets)
     - pass
   * - Densest 10 um square of the spine after placement
     - 98.0%
     - 73.7%
     - 74.5%, in the head band; none over 80%
   * - Top detailed route: first-pass violations, time
     - 16,679, 86.8 minutes
     - 8,043, 38.0 minutes
     - 8,368, 38.4 minutes
   * - Top tree step
     - 22.6 minutes
     - 32.6 minutes
     - 27.9 minutes
   * - Placed standard cells, bank / top / whole block
     - 24,903 / 20,343 / 119,955
     - 22,814 / 18,181 / 109,437
     - 22,816 / 17,647 / 108,911
   * - SLVT share, bank / top / whole block
     - 27.2 / 19.0 / 25.8%
     - 29.8 / 21.4 / 28.4%
     - 29.8 / 22.1 / 28.6%

Hold cells by class (``make hold-classes``, ``hold_classes.txt``): top scan 398, ``dma_wd_in`` into stage 1 121, request port 113, bank outputs 45, response port 1; bank scan 344, input ports 287, SRAM pins 181, other 1.

Time
----

Bank flow 48 minutes (detailed route 32.9), and 3 minutes more for the ECO and later stages after 7b76f08. Top flow 92 minutes: the tree 27.9, global placement 5.5, detailed route 38.4, ECO 10.2 (the clock trim and 419 hold swaps). Bank record run 11 minutes, the top's 26.
