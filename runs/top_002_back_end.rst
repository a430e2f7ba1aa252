Top scan chains, clock tree and hold repair
===========================================

This run took the top from synthesis against the routed bank's views (bank_004) through scan stitching, the clock tree, hold repair, global route and detailed route with ``make LEVEL=wfvbc gds views`` on 8 threads, with the scripts of commit b310154. Detailed route had not ended when the session stopped, so this record has no GDS, sign-off or flat figures.

Scan chains
-----------

The top's global placement is now a stage of its own, so that its chains are stitched by location before repair, as in the bank. ``scan_stitch.tcl`` takes the chains whose ``scan_out`` the RTL drives low and gives them to the clocks that ``SCAN_CHAIN_CLOCKS`` names (``24-30:clk 31:ring_clk``). The bank's output of the same script is unchanged byte for byte.

.. code-block:: text

   scan chain 24: 747 flops on clk, u_skid_buffer/out_data\[111\]$_DFFE_PP_ to ...
   scan chain 30: 743 flops on clk, gen_fifo\[2\]... to u_passthrough/data_out\[575\]$_DFF_P_
   scan chain 31: 59 flops on ring_clk, u_ring_reset_sync/meta$_DFF_P_ to u_bridge_ring/answer_data\[9\]$_DFFE_PP_

The whole-block shift simulation (``make LEVEL=wfvbc scan-shift-top``) links the top's netlist with the bank's and shifts all 32 chains, with ``clk`` and ``ring_clk`` on their own edges. On netlists written from both placed databases it passed on all 32 chains. With the SI of the 373rd flop of chain 27 tied low it failed on chain 27 alone, and with a bank chain cut it failed on the four top chains that pass through that bank chain (2, 8, 14 and 20).

Clock tree
----------

The banks' clock pins are taken off the clock net before the tree is built. Left on it, the builder balanced the banks' Liberty insertion itself and spread 710 delay buffers over the register tree's leaves. Each bank then gets a trunk of ``BUFx12_ASAP7_75t_SL`` buffers from the port, one every 60 um up the spine and across to its pin (2 buffers for the lower banks, 5 for the upper ones). Two chains of ``BUFx4_ASAP7_75t_L`` steps then set the arrivals:

* one at the tree's root, whose first buffer takes the tree off the port's net;
* one at each bank pin, up to 257 ps (245 ps nominal) or to the latest trunk, whichever is later;
* further root steps until the middle of the top's flop range meets the middle of the banks' sink range, which keeps the flat window smallest.

Measured at the tree on placement parasitics, late derated at SS, with the bank's sinks taken as the bank's pin arrival plus its own report (238.1 to 292.0 ps from its pin):

.. code-block:: text

   sinks                                         min     mean      max
   top flops on clk                            486.3    503.8    578.8
   u_bank0 sinks                               503.0    524.9    556.9   clk pin 264.9
   u_bank1 sinks                               509.9    531.8    563.8   clk pin 271.8
   u_bank2 sinks                               495.6    517.5    549.5   clk pin 257.5
   u_bank3 sinks                               495.2    517.1    549.1   clk pin 257.1
   all clk sinks                               486.3    578.8   window 92.6

The first root step took the tree's load off the port's net and brought the upper banks' trunks from 288 ps down to the target. The top's own flops span 92 ps, most of the window. About 140 free flops, the dispatch registers and the response FIFOs' select registers, come about 50 ps after the rest, and they also carry the three hold misses left after global route. Balancing the builder's two subtrees against each other was tried and dropped: a step at a subtree root is about 36 ps, coarser than the difference of their means (20 ps). The figures still need the flat clock report on extracted parasitics.

Hold repair
-----------

The first repair after the tree stopped at the tool's cap of 20% new instances (RSZ-0060), and with the cap at 40% it placed 7,183 buffers, 13.8% of the cell area. The misses are the input ports. A port's minimum input delay counts from the flops' mean clock arrival at the early derate, and its flop is caught at the late derate, so at 480 ps of insertion the 5% derates alone leave about 48 ps to fill:

.. code-block:: text

   416.1   input external delay
   439.1   u_passthrough/stage[544]$_DFF_P_/D     data arrival
   493.0   u_passthrough/stage[544]$_DFF_P_/CLK   late derated
   509.9   data required time
   -70.8   slack (VIOLATED)

Two changes brought it under the limit. Hold repair may now use the ``HB*xp67`` delay cells, which the platform's ``*xp*`` bar keeps out of every other step. And the top repairs to a hold margin of 3 ps, against the bank's 10 ps, which the bank keeps for its share of flat timing.

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Buffers
     - Share of cell area
   * - Buffers only, 10 ps margin, 40% cap
     - 7,183
     - 13.8%
   * - HB cells allowed, 10 ps margin
     - 3,597
     - 10.1%
   * - HB cells allowed, 3 ps margin
     - 1,765
     - 5.2%

Global and detailed route
-------------------------

Global route had no overflow. M3 is the fullest layer (42%), and M5 carries most of the spine's long wires (28%).

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - After hold repair at the tree
     - +528.5
     - +13.5
     - +1.4
   * - Global route, after repair
     - +482.1
     - +14.8
     - -10.3 (3 endpoints)

Detailed route went 14,252, 3,687, 3,102, 459, 216, 119, 21 and then 4 violations from the fifth pass on, at about 40 s a pass. It was still running at the end of the session. Not run: the ECO stage, fill, GDS, the top's views, the sign-off run in either mode, the IR drop, flat timing and the flat clock report.
