Top scan chains, clock tree and hold repair
===========================================

This run took the top from synthesis against the routed bank's views (bank_004) through scan stitching, the clock tree, hold repair, global route and detailed route with ``make LEVEL=wfvbc gds views`` on 8 threads, with the scripts of commit b310154. It then ran the ECO stage, fill, GDS and the views, a full sign-off run and the project's own checks.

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

Detailed route went 14,252, 3,687, 3,102, 459, 216, 119, 21 and then 4 violations from the fifth pass on, and reached 0 in the seventh pass of the later rounds (76 minutes in all on 8 threads, much of it beside the bank's own route). The ECO stage found no cell to swap: the three FF hold misses (-6.6 ps) are QN to SI paths whose cells are already RVT.

Trunk net names
---------------

The first sign-off run stopped in every netlist check: ``cts.tcl`` gave each trunk buffer and its output net the same name (``clk_trunk_u_bank0_1``), which Yosys refuses. ``cts.tcl`` now names the nets ``..._net``. To keep the routed database, the 14 nets were renamed in ``6_final.odb`` by a one-off odb script before the sign-off run below, which changes no connection. The next run of the top rebuilds the database from the corrected script.

Sign-off
--------

``signoff run signoff/wfvbc.toml -j 10`` on that database:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    6 of 6 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   FAIL  crossings    8 of 10 items passed, 58 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 123 s
   FAIL  electrical   7 of 13 items passed, 123 s
   FAIL  slack        28 of 30 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  macros       7 of 7 items passed, 135 s
   PASS  rtl          6 of 6 items passed, 313 s
   FAIL  clocks       13 of 16 items passed, 331 s
   PASS  constrained  19 of 19 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 332 s
   PASS  power        4 of 4 items passed, 336 s
   PASS  sdc          21 of 21 items passed, 341 s
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  routing      6 of 6 items passed, 392 s
   PASS  lvs          7 of 7 items passed, 456 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  mutants      2 of 2 items passed, 739 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wfvbc (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The DRC deck (19 minutes) and the ``levels`` check, which reads the bank's passing run, pass. The failures:

* Slew: 218 pins over 0.32 ns at SS, worst 0.439 ns on long spine nets.
* Hold: -6.6 ps at FF, 3 of 11,032 endpoints, among the late-tail select registers of ``gen_fifo[3]``.
* Port skew: 63.2 ps at SS against 55.55 ps, 18 of 1,560 port registers, the late-tail flops of ``u_response_merge``.
* Crossings: the two shift-mode entries for the resets matched nothing, since the shift mode is not searched. They were removed, and ``signoff run signoff/wfvbc.toml --only crossings`` then passed 8 of 8 items.
* Record: the top has no row in ``runs/signoff.csv`` yet.

Own checks
----------

.. code-block:: text

   PASS  insertion flat SS: 21787 sinks, 468.5 to 583.7 ps (window 115.2), late derated, limit 595.0 ps
   FAIL  window flat SS: 115.2 ps across both levels, limit 100.0 ps
   FAIL  top tree top SS: partition pins 4 sinks, 233.3 to 280.1 ps, late nominal, range 230.0 to 260.0 ps
   FAIL  top flops top SS: 5215 sinks, 446.2 to 533.7 ps (window 87.5), late nominal, range 470.0 to 555.0 ps
   FAIL  setup func SS: WNS -33.4 ps, TNS -130.0 ps, 10 endpoints failing
   FAIL  hold func FF: WNS -6.6 ps, TNS -14.1 ps, 3 endpoints failing
   PASS  top hold buffers: 2018 cells named hold<N>, 206.0 of 3469.6 um2 at 6_final (5.94%), limit 10%
   PASS  whole block (4 banks and the top) SLVT share: 26.2% of 118022 standard cells, limit 32%

The flat setup misses are scan inputs in the functional mode (``scan_in[15]``, ``[17]`` and ``[20]`` into SI pins of the upper banks), each with the top's 500 ps port budget and the wire up the spine. Flat timing also read 1,715 drivers without full parasitics, which has not been traced yet. The flat window is the main miss: the top's own flops span 87.5 ps, and their late tail sets both ends of the port-skew and hold misses.

Not run or not checked: a sign-off run with ``--record``, ``make signoff`` from a clean checkout, and the whole-block scan shift on the final netlists.
