Release 1.1 run
===============

This run made release 1.1. It is a clean clone into an empty build folder (a link to a new folder under /var/cache) with a home folder of its own, built on 8 threads a flow step, the bank first and then the top, then ``signoff run --record`` on each level in an output folder of its own (``build/signoff-record``), and then ``make signoff`` at commit 13c01cc, the commit that carries the recorded figures in ``runs/signoff.csv``.

How the build came about:

* The clone started at commit 87d5de4 and built the bank from synthesis to GDS, views and scan shift (46.9 minutes), then its record run (SIGNOFF PASS).
* While the top's tree was being built, the slew trial on release_003's clone (slew_trial_001) showed that 87d5de4's fan-out limit at global route made slew worse. The top's build was stopped, the clone was brought to fce25fd, which limits the top's fan-out at placement instead, and the top was built from its placement on (its synthesis, floorplan, grid, scan swap and global placement had run on 87d5de4 with the same files). fce25fd changes ``flow/wfvbc/place_buffers.tcl`` and ``mk/top.mk`` only, against 87d5de4's files for the bank's stages, so the bank's stages are the same at both commits.
* After the top's record run, ``runs/signoff.csv`` with both records was committed (13c01cc), the clone was brought to it, and ``make signoff`` ran there. It rebuilt nothing: every stage's stamp of input contents matched, and only the route-repair pass-through and the scan shift simulations ran again.

Results
-------

* ``make signoff``: ended with ``MAKE SIGNOFF: every step passed`` (46 minutes: the two sign-off runs, the views' SPEF, the views check of both levels and the own checks).
* Bank: SIGNOFF PASS under ``signoff run --release`` (29 checks passed, the record compared on 19 figures): setup +2.4 ps at SS, hold +5.3 ps at FF (+16.0 ps at SS), IR drop 0.52%, 22,810 placed cells, port skew 17.2 ps, clock slew 51.1 ps. On the extracted wires the ECO found setup met (+2.4 ps) and swapped no cell. The global-route SRAM balance gave the same steps as release_003 (``bank_sram_clock.txt``): ``u_pool/g_ram[3]`` lands 26.2 ps after the flops' mean after one step.
* Top: SIGNOFF PASS under ``signoff run --release`` (29 checks passed, the record compared): setup +75.7 ps at SS, hold +3.7 ps at FF (+5.7 ps at SS), IR drop 1.80% with each bank's power, 18,674 placed cells, port skew 30.9 ps at SS and 38.8 ps at FF (bar 55.6 ps), clock slew 33.0 ps, and no pin over the slew limit (worst 0.272 ns against 0.32 ns at SS).
* Own checks: PASS. Four-state reset simulation; design figures (bank utilization 53.0% at the floorplan, SLVT 29.8% in the bank, 20.8% in the top and 28.2% of the whole block's 109,914 cells, hold cells 807 in the bank, 1.76% of its cell area, and 1,217 in the top, 3.43%, channels 5.04 um); clock report (bank sinks 230.0 to 270.8 ps nominal, SRAM pins within the 20 ps offset, partition pins 231.2 to 235.9 ps, top flops 474.6 to 499.0 ps, port registers 451.5 to 457.2 ps, flat 474.1 to 528.3 ps late derated at SS with a window of 54.2 ps); flat timing in both modes at SS and FF (setup +2.4 ps at SS inside u_bank0, +37.3 ps across the boundary; hold +3.8 ps at FF in the top, +5.3 ps inside a bank, +11.1 ps across).
* Views check of both levels: PASS on both levels (netlist, LEF and the three timing models).
* Scan shift of the bank (six chains) and of the whole block passed on the final netlists.

Top, by stage
-------------

.. list-table:: Worst slack on the top (ps; SS setup, SS and FF hold)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Point
     - Setup SS
     - Hold SS
     - Hold FF
   * - Tree, before its repair
     - +92.3
     - -79.0 (806 endpoints)
     - -64.8 (268)
   * - Global route, end of stage
     - +79.3
     - +10.7
     - +5.3
   * - Extracted, before the ECO
     - +81.9
     - -2.8 (1)
     - +0.7
   * - After the clock trim (register chain, one swap)
     - +74.4
     - -4.5 (1)
     - +0.2
   * - After one hold swap
     - +74.4
     - +5.7
     - +3.8
   * - Sign-off
     - +75.7
     - +5.7
     - +3.7

The tree's repair put in 1,165 hold cells (3.3% of the standard-cell area) and global route 52 more. Placement split 25 nets to 32 loads at most; global route then found two slew misses, mended by three buffers (``top_grt_repair.txt``), and the extracted wires kept every pin under the slew limit. The ECO's clock trim took the top flops' middle from 496.7 to 511.3 ps late derated (target 508.3) with one swap, and the port registers came to 474.2 to 479.5 ps (floor 465.0) with none of their own (``top_eco_clock.txt``).

Hold cells by class
-------------------

``make hold-classes`` on this build (``hold_classes.txt``), against release 1.0 (release_001):

* Top, 1,217 cells (3.43% of the cell area; 3,231 and 8.85% in release 1.0): 576 on ``dma_wd_in`` into pass-through stage 1, one a bit (1,152), 409 on scan paths, 365 of them between response-FIFO flops (1,841 on scan, 1,681 between FIFO flops), 224 on the request port (225), 7 on bank outputs and 1 on the response port.
* Bank, 807 cells (1.76%; 2,921 and 6.08%): 342 on scan paths (2,412), 283 on input ports (297), 180 at SRAM inputs (211) and 2 others.

The scan class fell most, with the chains ordered against the tree (scan_trial_001). Stage 1 keeps one cell a bit: at FF its flops are clocked 3.3 ps before the reference on average (``hold_classes.txt``), and the path from each ``dma_wd_in`` port, which may change at the reference's edge, is too short for the derate, the 8 ps uncertainty and the flop's hold time without a delay cell.

Route
-----

Placement left the densest 10 um square of the spine at 74.8%, in the head band at the top of the spine, and none over 80% (``spine_density.txt``); the foot band, 93 to 98% full in release 1.0, is at 44 to 46%. Global route ended with no overflow on any layer; M3 carries the most, 45% of its capacity over the whole die (``top_grt_congestion.txt``).

The first detailed-route pass left 7,828 violations (``top_route_first_pass.txt``), against 16,679 in release 1.0: 3,561 on M2 and 2,306 on M3, then 941 on M4 and 418 on M5. By kind, 2,113 are rechecks, 1,941 end-of-line keep-outs, 1,647 shorts, 1,340 spacing, 429 end-of-line and 357 cut spacing. These are the kinds that a first pass leaves where pins crowd on the lower layers; the router logs them by layer and kind only, and its positions are written only after the last pass, so where they lay in the spine was not read. The second pass left 1,057, and the route ended with none after 34.9 minutes.

Time
----

Bank flow 46.9 minutes (detailed route 30.5). Top flow about 97 minutes: the tree 36.2, global placement 6.4, detailed route 34.9, ECO 9.3. Record runs: bank 10 minutes, top 25 minutes. ``make signoff`` took 46 minutes.

Not run or not checked
----------------------

* The build did not go from an empty folder to the end at one commit: the bank and the top's first stages ran on 87d5de4, the top from placement on fce25fd, and ``make signoff`` on 13c01cc, as above.
* ``make port-budgets`` and ``make hold-classes`` ran after ``make signoff`` on the same build; they are reports, not checks.
* The top's route was read by its counts by layer and kind; the positions of the first pass's violations were not recorded. The congestion was read from the global router's report, by layer over the whole die; no map by area was drawn: dumping OpenROAD's routing heat map without its GUI, on this run's global-route database, stopped with GUI-0072 (no data), and the placement density by 10 um square (``spine_density.txt``) stands in for it.
