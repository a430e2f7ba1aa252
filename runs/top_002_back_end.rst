Top scan chains, clock tree and hold repair
===========================================

This run took the top from synthesis against the routed bank's views (bank_004) through scan stitching, the clock tree, hold repair and routing with ``make LEVEL=wfvbc grt`` and ``gds`` on 8 threads.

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

Results are in the table at the end of this record.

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
