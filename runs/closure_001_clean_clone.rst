Closure run from a clean clone
==============================

This run is ``make signoff`` in a clean clone of commit ee4cb31, which ended with ``MAKE SIGNOFF: every step passed``, on 8 threads, with build outputs in an empty folder. The bank was built first, then its sign-off run went on 6 jobs beside the top's flow, and the top's sign-off run and the project's own checks followed. Later commits change only documents and report scripts.

What changed against top_004
----------------------------

* **M7 blocked over the banks** (``flow/wfvbc/pdn.tcl``). The two shorts that top_004's detailed route could not clear came from a signal on the M7 track 46 nm inside u_bank0's east edge, which dropped two V6 vias onto the bank's M6 blockage. The abstract blocks M1 to M6 only, and the finished route of top_004 had no signal wire on M7 over any bank, so an M7 routing blockage over every bank costs nothing and leaves those vias no place to land. Trial on top_004's global route: the first pass gave 17,214 violations against 17,217, none new on M7.
* **Frozen outlines.** The bank's floorplan no longer derives its width from the synthesized area, and both floorplans stop if their die would move. The floorplan databases of both levels were the same byte for byte as before.
* **One placement script** for both levels, with the top's bank output buffers and repair margins in a level hook. The placement databases of both levels were the same byte for byte as before.
* **Clock budgets.** The clock report holds each level to the budgets of the specification (section Clocking), set around what the bank and the top deliver, and the flat figures to the targets. The three clock rows left the pending list.

Bank
----

The bank's stages gave the same databases as bank_004 byte for byte (``5_2_route.odb``, ``6_final.odb``, ``6_final.def`` and the three Liberty views). Its sign-off run says SIGNOFF PASS (29 passed), and ``signoff run --release`` on the same build passes too.

Top
---

The top's stages through global route gave the same timing as top_004 (global route: setup +78.5 ps at SS, hold +0.8 ps at FF, against +78.7 and +0.7 ps). Detailed route ended with no violation by itself, and the route repair stage passed the database through (``route_repair: no violations after detailed route``). The ECO swapped one flop for hold.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - top_004
     - closure_001
   * - Violations after the first pass
     - 17,217
     - 16,679
   * - After the fifth pass
     - 503
     - 343
   * - Passes to 0
     - 64 left 2 (M6 shorts against u_bank0)
     - 15
   * - Time on 8 threads
     - 130 min, and 82 min of route repair
     - 95.5 min, route repair 1 s

The last few violations of closure_001 were on M2 and M3 in the spine (6 after the 14th pass), not on M6.

Sign-off
--------

``signoff run`` on each level, as ``make signoff`` calls it:

.. code-block:: text

   SIGNOFF PASS wfvbc_bank: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  slack        30 of 30 (setup +68.8 ps at SS, resp_ready to u_dispatch/credit[2][3]; hold +10.7 ps at SS, +0.5 ps at FF)
   PASS  clocks       16 of 16 (port skew 25.8 ps at SS against 55.6 ps, clock slew 58.8 ps at TT against 60 ps)
   PASS  routing      6 of 6, drc 3 of 3, lvs 7 of 7, ir 1.78% (12.5 mV), levels, goals, record 20 of 20
   SIGNOFF PASS wfvbc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock item is not applicable in the clone, which has no copy of the locked limits beside it; ``signoff lock`` passes in the working tree. The record item compares the figures with ``runs/signoff.csv`` (top_004's) and passes, so the file was not rewritten.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - top_004
     - closure_001
   * - Setup at SS
     - +60.5 ps
     - +68.8 ps
   * - Hold at SS, FF
     - +10.3 ps, +1.5 ps
     - +10.7 ps, +0.5 ps
   * - Port skew at SS
     - 28.1 ps
     - 25.8 ps
   * - IR drop
     - 1.78%
     - 1.78%
   * - Hold cells
     - 3,236 (8.87%)
     - 3,231 (8.85%)
   * - Standard cells
     - 20,348
     - 20,343

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS (bank chains, and every chain of the whole block on both final netlists)
   FOURSTATE PASS: 0 unknown samples
   DESIGN FIGURES PASS: 14 passed (top hold cells 3,231, 8.85%; SLVT top 19.0%, whole block 25.8% of 119,955 cells)
   PASS  insertion flat SS: 21787 sinks, 476.9 to 538.3 ps (window 61.4), late derated, limit 595.0 ps
   PASS  window flat SS: 61.4 ps across both levels, limit 100.0 ps
   PASS  bank tree bank SS: 226.8 to 278.1 ps, range 222.0 to 285.0 ps; SRAM offset within 20.0 ps
   PASS  top tree top SS: partition pins 230.0 to 238.2 ps, range 228.0 to 250.0 ps
   PASS  top flops top SS: 454.7 to 507.8 ps, range 452.0 to 520.0 ps
   CLOCK REPORT PASS: 0 failed
   FLAT TIMING PASS: setup func SS +15.1 ps, hold func SS +10.7 ps, hold func FF +0.5 ps, shift hold FF +0.5 ps
   OWN CHECKS PASS

The flat setup figure stays at +15.1 ps, below sign-off's +68.8 ps, because flat timing reads the input budgets from a different reference register than sign-off does (as in top_004).

Detailed route, first pass
--------------------------

The first pass leaves most of its violations on M2 and M3 in the foot of the spine. A first pass alone on top_004's global route (``detailed_route -droute_end_iter 0``) wrote 14,251 markers: 6,991 in the spine below y = 40 um, 4,362 in the rest of the spine's lower half, 2,242 within 5 um of a bank edge, 653 at the head and 3 over the banks. The densest 10 um squares lie at x = 150 to 160 um, y = 0 to 70 um, under the response, ring and scan pins.

Cell utilization in 10 um squares shows why. The foot of the spine is 93% to 98% full in its densest squares after placement, and the spine from y = 100 to 200 um holds almost no cells. The top's global placement step moves every cell but stage 2 into a band at the foot, sized for 35% fill (126.2 um tall), by scaling each cell's height from the global placement (276.6 um tall) by 0.46. The scaling keeps the placer's density profile and raises it by a factor of 2.2, so a square that the placer had filled to 45% comes out at 99%, while the top of the band stays nearly empty. Hold cells and the tree then add up to 20 points in some squares.

.. list-table::
   :header-rows: 1

   * - 10 um square (x, y)
     - After placement
     - After the tree and hold repair
     - Cells in it
   * - 150, 20
     - 93%
     - 95%
     - ``u_registers``, response FIFO 1, response merge
   * - 110, 20
     - 72%
     - 93%
     - response FIFO 0, pass-through stage 1, 95 hold cells
   * - 140, 20
     - 72%
     - 93%
     - response FIFO 1, stage 1, 89 hold cells
   * - 130, 100
     - 0%
     - 1%
     - clock branch buffers

The fix is to fill the band evenly, placing the foot's cells by their order in y rather than scaling their heights, and to let the placer spread them again within the band. It moves some port logic further from the bottom-edge pins, so it must be judged at placement and global route against the port budgets. It was not made in this run.

Hold cells by class
-------------------

``make hold-classes`` sorts each hold cell by the worst hold path through it at FF. The table is top_004's. On closure_001 the classes hold the same cells within five (scan 1,841, stage 1 1,152, request port 225, response port 4, bank outputs 9, 3,231 in all, 8.85%), with means within 3 ps.

.. list-table:: Top, hold cells by class (top_004)
   :header-rows: 1

   * - Class
     - Cells
     - Share of cell area
     - Launch at FF, mean (ps)
     - Capture at FF, mean (ps)
   * - ``dma_wd_in`` into stage 1
     - 1,152
     - 3.16%
     - 262.1 (reference register)
     - 316.1
   * - Scan, of which between response-FIFO flops
     - 1,681
     - in the row below
     - in the row below
     - in the row below
   * - Scan, all
     - 1,846
     - 5.06%
     - 254.0
     - 295.8
   * - Request port (``req_data``, ``req_valid``)
     - 225
     - 0.62%
     - 262.1 (reference register)
     - 321.9
   * - Response port (``resp_ready``)
     - 4
     - 0.01%
     - 262.1
     - 321.9
   * - Bank outputs (u_bank1, MY)
     - 9
     - 0.02%
     - at the partition pin
     - 303.2
   * - Bank inputs, either orientation
     - 0
     - 0%
     -
     -
   * - In all
     - 3,236
     - 8.87%
     - 257.1
     - 304.9

.. list-table:: Bank, hold cells by class (bank_004, the same in this run)
   :header-rows: 1

   * - Class
     - Cells
     - Share of cell area
     - Launch at FF, mean (ps)
     - Capture at FF, mean (ps)
   * - Scan
     - 2,412
     - 5.02%
     - 135.8
     - 157.4
   * - Input ports
     - 297
     - 0.62%
     - 138.4 (reference register)
     - 156.8
   * - SRAM inputs (``wd_in``, ``addr_in``, ``ce_in``)
     - 211
     - 0.44%
     - 142.8
     - 172.0
   * - Other
     - 1
     - 0.00%
     - 133.0
     - 171.9
   * - In all
     - 2,921
     - 6.08%
     - 136.6
     - 158.4

Every hold cell sits on a path whose capture clock comes after its launch. Two classes come from skew that the top's tree could remove. The ports count from the register that the SDC takes as the mean clock arrival (262.1 ps at FF), and the stage-1 flops and the request registers are clocked 54 to 60 ps after it, so the 1,152 stage-1 cells and the 225 request-port cells would go with those flops clocked at the mean. The response FIFOs' scan chains run between flops whose clocks differ by about 42 ps at FF, and a chain order that follows the clock, or FIFO entries balanced to one arrival, would remove most of their 1,681 cells. The bank crossings that the statement of work names take 9 cells in all. None of these changes was made in this run, since the tree must be rebuilt for them and its hold margin checked again. The top keeps 1.1 points of its 10% limit for a later ECO.

What failed or went unchecked
-----------------------------

* Nothing failed. The lock item is not applicable in a clone without the locked limits beside it.
* ``signoff run --release`` was run on the bank only. The top's was not run.
* ``runs/signoff.csv`` was not rewritten, since the record item passed against top_004's figures.
* The first-pass analysis above was made on top_004's global route, not on this run's.
* The foot-band fix and the tree changes for hold were not made. The top's hold at FF is met by 0.5 ps, and its own flops start 2.7 ps inside their budget.
* The route repair stage passes its database through with ``file copy``, which keeps the input's date, so ``make`` runs that pass-through again (0 s) on every call. Nothing downstream is rebuilt, since the copy's date does not change.
