Foot crowding trials
====================

The top's global placement step (``flow/wfvbc/global_place.tcl``) squeezes every spine cell but pass-through stage 2 into a band of 126.18 um at the foot of the spine, by scaling the placer's heights by 0.46. The placer's heights are uneven, so the band is too: in the release build's placement (run release_001, commit 22a15b0), 10 of the spine's 129 squares of 10 um are over 80% full (the densest 98.0%), rows 30 and 70 um above the foot average 0.77 and 0.66, and rows 90 to 120 um average 0.02 to 0.08. The detailed router's first pass leaves most of its violations there (closure_001: 16,679 after the first pass, 95.5 minutes to route).

Two changes to that step were tried on the release build's top, from its scan-swapped database (``2_3_scan.odb``) with the release build's bank views, on 6 threads beside the release run. Neither went into the flow, which stays as released.

Attempt 1: fill the band evenly
-------------------------------

Each cell keeps its order in y and takes the height at which the area of the cells below it fills the same share of the band:

.. code-block:: tcl

   set centre [expr {$y1 + ($below + $area / 2.0) / $total * ($y2 - $y1)}]

.. list-table::
   :header-rows: 1

   * - Figure
     - Release placement
     - Attempt 1
   * - 10 um squares over 80% / over 60%
     - 10 / 23
     - 2 / 7
   * - Densest square
     - 98.0%
     - 95.6% (one square, at x 150, y 80 um)
   * - Rows of the foot band, mean fill
     - 0.02 to 0.77
     - 0.21 to 0.34
   * - Global route of the placement: overflow, wire length
     - 0, 353,779 um
     - 0, 349,463 um
   * - Setup at placement (ideal clock)
     - met
     - met
   * - Hold endpoints after the tree
     - 2,445
     - 3,103
   * - Hold cells after repair, share of standard-cell area
     - 3,006, 8.3%
     - 3,642, 10.0%

The tree's hold repair then stopped the run at the flow's guard of 10% (``cts_repair.tcl``: hold buffers take 10.0% of the standard-cell area). The likely cause, reasoned and not measured by class (the class report needs a routed top): spreading the foot spreads the response FIFOs and the first pass-through stage over more of the band, and the skew of their clock tree with them. Those two classes carry most of the top's hold cells in closure_001 (``make hold-classes``: scan between FIFO flops and ``dma_wd_in`` into stage 1). The hold cells grew by 636.

Attempt 2: cap the fill of each row
-----------------------------------

The placer's heights are kept, scaled as before, but a cell is raised as far as the area below it needs for no row to fill beyond 70% of the spine's width. It raised 942 of 16,132 cells and left the squares as they were (10 over 80%, densest 97.9%; global route 0 overflow, 552,652 of demand against 551,380). The crowding lies in clusters across the spine's width inside rows whose mean fill is under 70%, so a cap by row does not reach it. The run was stopped in the tree step, since it could show nothing new.

What follows
------------

Moving the foot's cells in y alone either leaves the clusters (attempt 2) or costs hold cells past the limit (attempt 1). Most of the top's hold cells come from the skew of its tree across the FIFOs and stage 1 (``make hold-classes`` on closure_001), so the tree's fix comes first: with that skew gone, the even fill could be tried again. Neither was made in this release.
