Closure run from a clean clone
==============================

This run is ``make signoff`` in a clean clone of commit ee4cb31, on 8 threads, with build outputs in an empty folder. The bank was built first, then its sign-off run went on 6 jobs beside the top's flow, and the top's sign-off run and the project's own checks followed. Later commits change only documents and report scripts.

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

The top's stages through global route gave the same timing as top_004 (global route: setup +78.5 ps at SS, hold +0.8 ps at FF, against +78.7 and +0.7 ps). Its detailed route started from 16,679 violations after the first pass (17,217 in top_004) and was at 926 after the fifth pass, 64 minutes in, when this record was written.

Sign-off
--------

Not reached when this record was written.

Own checks
----------

Not reached when this record was written.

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

``make hold-classes`` sorts each hold cell by the worst hold path through it at FF. On top_004:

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

* The top's detailed route, its sign-off run and the own checks of this run had not finished when this record was written.
* The first-pass analysis above was made on top_004's global route, not on this run's.
* The foot-band fix and the tree changes for hold were not made.
