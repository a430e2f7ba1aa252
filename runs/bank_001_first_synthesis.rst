Bank first synthesis and the choice of IN_FLIGHT
================================================

We synthesized and placed the bank twice from the same RTL, once with ``IN_FLIGHT`` at 8 and once at 12, with ``make LEVEL=wfvbc_bank place`` on 4 threads. Both runs used the sign-off conditions at SS (5% OCV, 10% on the typical-only SRAM views, 30 ps setup uncertainty, ideal clocks, scan flops and clock gates in).

.. list-table::
   :header-rows: 1

   * - ``IN_FLIGHT``
     - Synthesized cells
     - Flops
     - Placed cells, no taps or scan ties
     - Die (um)
     - Worst setup slack
   * - 8
     - 18,957
     - 3,343
     - 18,514
     - 97.0 x 136.1
     - +29 ps
   * - 12
     - 21,664
     - 4,135
     - 21,095
     - 102.3 x 136.1
     - +12 ps

The allocator alone is 9,605 cells in both runs (the 1,024-bit bitmap, its two-level finder and the free counter), so the plan's estimate of about 14,000 cells a bank at 8 was low by a third. The input FIFO and the pool queue carry the growth from 8 to 12.

The scan swap ties every scan input until the chains are stitched (3,374 and 4,166 tie cells), so those cells are left out of the placed count. The clock tree and hold repair will add to it.

Counting the top at about 13,000 cells at 8 and 16,000 at 12, the block comes to about 87,000 placed cells at 8 and about 100,000 at 12 before the clock tree and hold buffers, against 113,000 planned. We set ``IN_FLIGHT`` to 12, the nearest. The worst path at 12 runs from a tag SRAM through the way compare into the allocator's bitmap word enables, 17 levels deep, and meets with 12 ps to spare.

Not run: the clock tree, routing and the fast corner. The cell counts of the top at 12 are estimates until its own synthesis.
