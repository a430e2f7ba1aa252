Top with a balanced tree and buffered bank outputs, from a clean checkout
=========================================================================

This run is ``make signoff`` on a clean clone of the repository, on 8 threads. The bank's stages ran first in that clone at commit 6315801 and rebuilt ``build/wfvbc_bank/6_final.def`` byte for byte as in bank_004. The clone was then brought to commit 8813c90, which changes only the top's scripts and the make rules, and ``make signoff`` went on from there: the bank's stages were up to date, and the top ran from synthesis against the bank's views through GDS, then the sign-off command on both levels and the project's own checks.

What changed against top_002
----------------------------

Each change answers a miss of top_002.

* **Branch balancing in the top's tree** (``flow/wfvbc/cts.tcl``). In top_002 the builder's H-tree drove one branch 110 um from the middle of the spine down to 135 flops at its foot, which came 40 ps after the rest and set the flat window, the port skew and the three hold misses. The tree is now balanced from the leaves up: at each net, every branch whose sinks' middle arrival is early of the latest sibling gets delay steps at its input. A step at SS is 20 to 35 ps, so each step is tried as each of seven cells (``BUFx12`` and ``BUFx4`` in SLVT, ``BUFx4`` and ``BUFx2`` in LVT and RVT, ``BUFx2`` in SLVT) and keeps the one that lands nearest; each is legalized as soon as it is placed, since the legalizer moved unlegalized steps by several um. Two faults were found on the way: the builder's dummy loads (``clkload*``, inverters with open outputs) hang on the upper nets and had been counted as sinks, which made branches look 35 ps early; and root steps added below the root moved the balance made there, so the root chain now grows ahead of one root buffer.
* **Trimmed chains.** Once no further step lands nearer, each step of a bank pin's chain and of the root chain is tried as each other step cell.
* **Bank output buffers** (``flow/wfvbc/place.tcl``). All 218 slew misses of top_002 were on 20 nets that a bank's own ``BUFx2`` output buffer drove up the spine (up to 0.44 ns at SS). Every bank output now gets a ``BUFx4`` of the top's 1.5 um outside the bank beside its pin (344 in all), which repair sizes.
* **Wire length.** Repair at placement cuts wires at 120 um. In top_002 a ``BUFx2`` drove the 250 um from ``scan_in[17]`` to the upper bank (267 ps of wire), which flat timing found 33 ps short.
* **Hold margin** 5 ps at the top, against 3 ps in top_002, whose three FF hold misses were 6.6 ps.
* A changed hold setting now redoes the stages that use it (``STAGE_SETTINGS_<stage>`` in the stamps).

Clock tree
----------

At the tree, on placement parasitics, late derated at SS, with each bank's sinks taken as its pin arrival plus the routed bank's own report (238.1 to 292.0 ps from its pin):

.. code-block:: text

   cts: after the tree: top flops 352.9 / 367.9 / 420.6 ps
   cts: 23 delay steps at the branches of the top's tree
   cts: branches balanced: top flops 350.8 / 373.4 / 398.1 ps
   cts: u_bank1 clock pin 8.3 ps from its target after trimming
   cts: 4 steps in the register chain, 1.5 ps from its target after trimming

   sinks                                         min     mean      max
   top flops on clk                            496.5    519.4    544.7
   u_bank0 sinks                               489.9    511.8    543.8   clk pin 251.8
   u_bank1 sinks                               482.2    504.1    536.1   clk pin 244.1
   u_bank2 sinks                               492.8    514.7    546.7   clk pin 254.7
   u_bank3 sinks                               492.1    514.0    546.0   clk pin 254.0
   all clk sinks                               482.2    546.7   window 64.5

The top's own flops span 48 ps (92 ps in top_002) and the window at the tree is 64.5 ps (92.6 ps). The rest of the window is the bank's own 54 ps from its earliest to its latest SRAM clock pin, and u_bank1's pin, which no step or trim brought nearer than 8.3 ps to its target. The tree step took 23 minutes, most of it in the steps' trials.

Trying the branch heads' own threshold voltage as a last trim, on the same placement, gave a span of 41 ps and a window of 63.4 ps; it was not kept.

Hold repair and global route
----------------------------

Hold repair after the tree placed 2,410 cells (246.0 um2, 6.8% of the standard-cell area). Global route had no overflow (21% usage).

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - Global route, before repair
     - +495.0
     - +3.0
     - -1.5 (1 endpoint)
   * - Global route, after repair
     - +485.9
     - +7.4
     - +1.7

Detailed route
--------------

Detailed route took 66 minutes on 8 threads (15,387 violations after the first pass, 4,314, 3,815, 870, 434, 290, then 28, 5 and 1, and 0). The ECO stage found no threshold-voltage swap that mends the remaining misses. At the final stage the top has 19,686 cells (SLVT 19.6%, 2,574 hold cells, 7.18% of the cell area), and the whole block 119,298 (SLVT 25.9%). The whole-block scan shift simulation passes on both final netlists.

Between the tree and global route, u_bank1's clock pin went from 244.1 to 281.9 ps late derated at SS (placement parasitics, same script at each stage): hold repair and the repair at global route put cells beside the bank's edge, and the legalizer moved u_bank1's four delay steps by up to 16 um along it, which stretched the chain. The other pins moved far less. The steps are not fixed in place after the tree; fixing them is the next change to the tree script.

Sign-off
--------

``make signoff`` ran ``signoff run`` on both levels (``-j 8``) and the project's own checks. The bank's run says SIGNOFF PASS, and its record check passes against the row of bank_004 (19 of 19 figures). The top's run:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed   (only: the pending row wfvbc:electrical has nothing left to fail)
   OPEN  slack        27 of 30 items passed
         setup/func/SS: -7.2 ps, resp_ready to u_dispatch/credit[0][3], 2 of 11,036 endpoints
         hold/func/SS and hold/shift/SS: -1.5 ps, u_dispatch/bank_req_data[87] QN to bank_req_data[85] SI, 3 endpoints
   FAIL  clocks       16 of 17 items passed   (only: the pending row wfvbc:clocks has nothing left to fail)
   PASS  drc, lvs, routing, ir (1.78%, 12.5 mV), gatesim, mutants, crossings, levels, power, sdc, constrained
   OPEN  record       no row for wfvbc yet
   SIGNOFF FAIL wfvbc (not signed off): 25 passed; failed: clocks, electrical; open: slack, record

The slew and port-skew misses of top_002 are gone; their pending rows were removed after this run. The project's own checks:

.. code-block:: text

   FOURSTATE PASS
   DESIGN FIGURES PASS: 14 passed, 0 failed
   FAIL  insertion flat SS: 21787 sinks, 477.1 to 605.7 ps (window 128.6), latest u_bank1/u_pool/g_ram[0].u_ram/u_sram/clk
   FAIL  top tree top SS: partition pins 4 sinks, 231.4 to 298.0 ps, latest u_bank1/clk, late nominal, range 230.0 to 260.0 ps
   FAIL  top flops top SS: 5215 sinks, 456.5 to 510.1 ps (window 53.6), late nominal, range 470.0 to 555.0 ps
   FAIL  setup func SS: WNS -15.4 ps, TNS -31.2 ps, 4 endpoints failing
   FAIL  hold func SS: WNS -1.5 ps, 3 endpoints failing (and hold shift SS, the same endpoints)
   PASS  parasitics (every mode and corner): 0 drivers with loads without full parasitics; 1718 drivers of nets without a load carry none
   PASS  crossings: the scan inputs into the upper banks now pass in func (+18.7 ps at the worst)

The top's own flops span 56.3 ps flat at SS (115 in top_002 for the whole window, 87.5 for the top's flops alone). The flat window, 128.6 ps, is now set by u_bank1, whose pin arrives 38 ps later than the tree left it, as described above; without it the banks' sinks and the top's flops lie within about 85 ps. Every miss is a row in the pending list.
