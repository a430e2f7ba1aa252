Top first placement
===================

The top was synthesized with ``wfvbc_bank`` as a black box and placed around four copies of the bank's abstract, written from the bank's placed database (``IN_FLIGHT`` 12) one corner a session. The run was ``make top`` on 4 threads.

Floorplan
---------

The bank abstract is 102.33 by 136.08 um, so the die came out at 268.27 by 281.34 um, about 6 um wider than planned. The bottom edge carries 867 pins (434 on M5, 433 on M7) and the top edge 576. With M5 and M7 alternating, each pin takes one M7 pitch of 64 nm, so the pins need 55.49 um, and the spine is 59.51 um with 2 um to each bank. The channels between the two partitions of a pair are 5.04 um and hold no rows.

Placement regions stopped the global placer (``GPL-0304``), so each group is compressed into its band after global placement: pass-through stage 2 at the head of the spine and the rest at the foot.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 11,671 (2,224 um2), 5,274 flops
   * - Placed cells, no taps
     - 20,609, of which 5,282 are scan ties and 5,938 buffers
   * - Worst setup slack at SS, ideal clocks
     - +139.5 ps (``scan_in[12]`` to ``u_bank2``)
   * - Next path
     - +180.5 ps (``resp_ready`` to a response FIFO count)
   * - Ring bridge crossings
     - +525.8 ps against their 1,111 ps bound
   * - Global route overflow
     - 0 on every layer (M3 39%, M5 25%, M7 14% used)
   * - Max slew
     - four misses, the worst 1.2 ps over 320 ps, on dispatch inverters driving the bank request bus
   * - SLVT share
     - 19.8%

The buffers follow the long spine wires of the pass-through bus and the bank request buses. The scan ties go away when the chains are stitched. Not run: the clock tree, hold repair and routing of the top.
