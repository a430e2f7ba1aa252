Top tree and foot trial
=======================

The top of release 1.0 took 3,231 hold cells, 1,841 of them on shift paths and 1,152 on ``dma_wd_in`` into pass-through stage 1, and its foot band was up to 98% full in its densest 10 um squares (foot_trial_001). This trial took the top of a rebuild of commit 4ec08c4 on this machine (base, the same flow as release 1.0, whose tree step gave 3,006 hold cells after its repair) from its scan-swapped database, with the base's bank views, through the changed global placement, the changed tree step, the new scan order stage, the tree's repair and global route, on 4 threads beside other runs.

Changes tried
-------------

* Global placement fills the foot band evenly: each cell keeps its order in y and takes the height at which the cells below it fill the same share of the band, then in slices of 10 um its order in x and the place at which the cells to its left fill the same share of the spine's width (``flow/wfvbc/global_place.tcl``).
* The tree step takes the 576 stage-1 flops off the clock net before the builder runs and gives them a tree of their own, three levels of ``BUFx12_ASAP7_75t_SL`` with at most 24 flops a leaf, aimed 35 ps ahead of the middle of the top's ungated flops, late derated at SS. A leaf more than 15 ps slower than the median leaf is split (``flow/wfvbc/cts.tcl``).
* The scan order stage of scan_trial_001 runs on the top's eight chains.

Attempts
--------

Attempt 1 hung the port registers' tree on the ``clk`` port's net and stepped it up to its aim with delay buffers. It needed about 400 ps of steps, each tried as each of seven cells with a legalization between, and a chain that long would carry the derate on 400 ps that the reference register does not share. It was stopped in the tree step.

Attempt 2 tapped the register chain instead, from the register tree's root net towards the port, as late as let the port registers land at or before their aim. The root net served with one step (479.2 ps, then 510.3 ps against 510.1 ps). But the bank pins were aimed at 283.1 ps, not 257 ps as in release 1.0, so every sink came about 26 ps later:

.. list-table:: Tree step, late derated at SS (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Base
     - Attempt 2
   * - Top flops, min / mean / max
     - 496.5 / 519.4 / 544.7
     - 541.1 / 573.3 / 587.5
   * - Port registers (stage 1)
     - among the top flops
     - 508.8 / 509.9 / 511.5
   * - Bank clock pins
     - 244.1 to 254.7
     - 279.3 to 281.2
   * - All ``clk`` sinks, window
     - 482.2 to 546.7, 64.5
     - 508.8 to 587.5, 78.7

The cause was the register root buffer's place. The tree step puts it beside its first load, the builder's root. With the foot filled evenly the builder put that root 141 um up the spine (``clkbuf_regs_0_clk`` at y 140.4 um), against about 18 um in the base, so the port's own net ran 141 um up the spine to the root buffer, the port's driver took 78.2 ps where it took 30.4 ps in the base, and the bank trunks, which start on that net, came late. The root buffer now stands beside the port (commit 8ddab7e). Attempt 2 still showed what the scan order and the port registers' tree do to the hold repair:

.. list-table:: Hold after the tree, before and after its repair
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Attempt 2
   * - Steps up by more than 5 ps, 8 chains
     - 196
     - 8
   * - Hold at FF before repair: worst, total, failing endpoints
     - -67.6 ps, -48,918 ps, 1,290
     - -50.4 ps, -10,886 ps, 1,419
   * - Hold cells after the repair
     - 3,006 (8.3%)
     - 1,139 (3.3%)
   * - Setup at SS after the repair
     - +86.4 ps
     - +87.1 ps
   * - Densest 10 um square of the spine after placement
     - 97.2% (11 squares over 80%)
     - 74.1%, in the head band (none over 80%, the foot at most 44.8%)

Attempt 3 stood the register root buffer beside the port (commit 8ddab7e) and was otherwise the same. The bank pins came back to their aim and the port registers' tree tapped the register tree's root net with three steps:

.. list-table:: Attempt 3 against the base, tree step and its repair
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base
     - Attempt 3
   * - Top flops, min / mean / max, late derated at SS
     - 496.5 / 519.4 / 544.7 ps
     - 510.0 / 522.2 / 538.5 ps
   * - Port registers (stage 1)
     - among the top flops
     - 483.2 / 484.3 / 485.9 ps, 35.4 ps ahead of the top flops' middle
   * - Bank clock pins
     - 244.1 to 254.7 ps
     - 251.0 to 254.5 ps
   * - All ``clk`` sinks, window
     - 482.2 to 546.7 ps, 64.5 ps
     - 483.2 to 546.5 ps, 63.3 ps
   * - Steps up by more than 5 ps, 8 chains
     - 196
     - 9
   * - Hold at FF before repair: worst, total, failing endpoints
     - -67.6 ps, -48,918 ps, 1,290
     - -56.9 ps, -8,446 ps, 301
   * - Hold cells after the repair
     - 3,006 (8.3%)
     - 1,162 (3.4%)
   * - Setup at SS after the repair
     - +86.4 ps
     - +105.6 ps

Attempt 3 then went through global route and into detailed route:

.. list-table:: Global route and the detailed router's first pass
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (release_001)
     - Attempt 3
   * - Hold cells added at global route
     - 225
     - 46 (1,208 in all, 3.4%)
   * - Global route: overflow, wire length
     - 0
     - 0, 404,525 um
   * - Setup at SS and hold at FF after global route
     - 
     - +95.8 ps, +6.6 ps
   * - Violations after the first detailed-route pass
     - 16,679
     - 8,087 (22.4 minutes on 4 threads)

The first pass's violations are now spread over M2 (826 shorts, 1,128 end-of-line keep-outs, 1,297 to recheck) and M3 (612 spacing, 946 to recheck), with 368,671 um of wire. The rest of the detailed route was not waited for; the release run (release_002) routes the same flow on 8 threads.
