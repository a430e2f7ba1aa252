Top with its clock buffers fixed in place and setup-aware hold repair
=====================================================================

This run is ``make LEVEL=wfvbc gds views`` on 8 threads, from the tree stage on, on top of top_003's placed top (the synthesis and placement stages were up to date), with the scripts of commit a667562. The bank is bank_004: its stages were run again in a separate clone with this commit's common scripts and gave the same databases byte for byte through ``6_final.odb`` and the same ``6_final.def``, and its full sign-off run was repeated in this build (SIGNOFF PASS, record 19 of 19).

What changed against top_003
----------------------------

Each change answers a miss of top_003.

* **Clock buffers fixed after the tree** (``flow/wfvbc/cts.tcl``). Tracing u_bank1's clock path through the stages of top_003 showed its four delay steps at (161 to 162, 69 to 72) um after the tree, and at y from 54 to 78 um after hold repair and global route, which moved its pin from 244.1 ps to 312.9 ps late derated at SS on sign-off parasitics. Every buffer and inverter that drives a clock net (662 cells) is now FIRM after the tree, so that no later legalization moves it.
* **Hold buffers leave setup** (``HOLD_SETUP_MARGIN`` 60 ps, ``flow/common/cts_repair.tcl``). In top_003 hold repair put a 117 ps ``HB4xp67`` on ``resp_ready`` ahead of its whole fan-out with 37 ps of setup left on placement parasitics; on extracted wires the path missed by 7.2 ps. Trials of the repair on top_003's tree: at 40 ps the delay cell went behind the response merge and the path kept 26 ps; at 60 ps it kept 102 ps. The setup margin changed the number of hold cells by 3.
* **Hold margin 8 ps** (5 in top_003), against the 6.5 ps that scan hold lost from global route to sign-off in top_003. In the same trials it took the hold cells from 6.8% to 8.3% of the cell area after the tree.
* **Setup margin 15 ps at global route** (``GRT_SETUP_MARGIN``), which hold repair there also leaves.
* **ECO** (``flow/common/eco.tcl``). The worst slack was taken from the first path group only, which is the ``set_max_delay`` group with +474 ps, so setup repair never ran. It now takes the least over every group, as do the stage reports. A launching flop is now a candidate for a slower threshold voltage where its output and data inputs can spare the setup, which mends scan paths from QN straight to SI. Run on top_003's routed database, the ECO gave setup +2 swaps (met) and hold at SS from -1.5 to +1.1 ps.

Clock tree and repair
---------------------

The tree stage gave the same tree as top_003 (window 64.5 ps at the tree) and fixed 662 clock cells. The bank pins then stayed where the tree put them: u_bank1's pin read 244.1 ps after hold repair, as after the tree.

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup WNS (ps)
     - SS hold WNS (ps)
     - FF hold WNS (ps)
   * - After hold repair (placement parasitics)
     - +86.4
     - +8.1
     - +6.2
   * - Global route, before repair
     - +78.7
     - +3.5
     - +0.7
   * - Global route, after repair
     - +67.7
     - +7.4
     - +3.7
   * - ECO, extracted, before swaps
     - +57.4
     - +11.2
     - -1.9 (3 endpoints)
   * - ECO, after 3 launching-flop swaps
     - +57.4
     - +11.2
     - +1.4

Hold repair after the tree placed 3,006 cells (306.8 um2, 8.3% of the standard-cell area). Global route had no overflow (21.4% usage). Detailed route took 130 minutes on 8 threads (66 in top_003): 17,217 violations after the first pass, then 5,780, 4,528, 1,186, 503, 263, 207, 194, down to 4 by the 40th iteration and 2 at the 64th, both M6 shorts of one net against u_bank0's abstract (below). The ECO swapped three launching flops from LVT to RVT. At the final stage the top has 20,348 standard cells (SLVT 19.0%, 3,236 hold cells, 8.87% of the cell area), the whole block 119,960 (SLVT 25.8%). The whole-block scan shift simulation passes on the final netlists.

Sign-off
--------

``signoff run signoff/wfvbc.toml -j 8`` on the routed top (figures written with ``--record`` and then not kept, since the run failed):

.. code-block:: text

   PASS  slack        every item passes (setup +60.1 ps at SS, resp_ready to u_dispatch/credit[2][3]; hold +11.2 ps at SS, +1.4 ps at FF)
   PASS  clocks       16 of 16 (port skew 25.7 ps at SS against 55.6 ps, clock slew 57.6 ps)
   PASS  drc (3 of 3), lvs (7 of 7), ir (1.77%, 12.4 mV), electrical, gatesim, mutants, crossings, sdc, constrained, exceptions, power
   FAIL  routing      5 of 6 items passed
         rules/Short/M6: inst:u_bank0 and net6836 at 104.346 18.256 um, inst:u_bank0 and net6836 at 104.346 29.200 um
   FAIL  levels       wfvbc_bank: no run of its own has judged this GDS
   FAIL  slack, record: only their pending rows, which had nothing left to fail
   SIGNOFF FAIL wfvbc (not signed off): 26 passed; failed: routing, slack, levels, record

The levels item failed because this build's bank sign-off folder had been copied from the clean clone of top_003, whose bank GDS differs from this build's in its header date only. The bank's full sign-off run was then repeated in this build (SIGNOFF PASS) and ``--only levels`` passes. The slack row was removed from the pending list.

The two shorts lie on the net from u_bank0's ``scan_out[0]`` to its output buffer, 36 nm inside the bank's abstract on M6; the merged GDS passes the kit's DRC and the layout passes LVS, so they touch only the abstract's blanket obstruction. A route repair stage was tried: a session that takes the net's wires off, routes it again incrementally, and takes off the wires of any net whose pin the router then finds no access point for (DRT-1231, two untouched flops in the first try and one more in the second). The third try started with about 500 violations around the three nets and reached 0 (``flow/common/route_repair.tcl``, now a stage of the flow between detailed route and the antenna check). The stages after it were run again on the repaired route; the ECO again swapped three launching flops (SS setup +56.5 ps, SS hold +10.3 ps, FF hold +1.5 ps on its extraction).

Sign-off after the route repair
-------------------------------

The full run, ``signoff run signoff/wfvbc.toml -j 8 --record``, with the routing and record rows taken off the pending list:

.. code-block:: text

   PASS  slack        30 of 30 (setup +60.5 ps at SS, resp_ready to u_dispatch/credit[2][3]; hold +10.3 ps at SS, +1.5 ps at FF)
   PASS  routing      6 of 6 (router_violations 0)
   PASS  drc (0 violations), lvs, ir (1.78%, 12.5 mV), clocks (port skew 28.1 ps), electrical, gatesim, mutants, levels, and the rest
   SIGNOFF PASS wfvbc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are recorded in ``runs/signoff.csv``. The project's own checks on the repaired top: flat timing passes in both modes at SS and FF (setup +15.1 ps, hold +10.3 ps at SS and +1.5 ps at FF); the flat clock 477.7 to 542.6 ps late derated at SS, a window of 64.9 ps (both met); the top's own flops 458.1 to 508.8 ps late nominal at SS against the plan's 470 to 555 ps (pending list); the bank's two plan items as in bank_004.


The project's own checks on these results:

.. code-block:: text

   FLAT TIMING PASS: setup func SS +15.1 ps, hold func SS +11.2 ps, hold func FF +1.4 ps, every mode and corner
   PASS  insertion flat SS: 21787 sinks, 477.9 to 542.7 ps (window 64.8), limit 595.0 ps
   PASS  window flat SS: 64.8 ps across both levels, limit 100.0 ps
   PASS  top tree top SS: partition pins 231.0 to 242.4 ps (window 11.4), range 230.0 to 260.0 ps
   FAIL  top flops top SS: 456.3 to 507.5 ps (window 51.2), late nominal, range 470.0 to 555.0 ps
   FAIL  bank tree bank SS and SRAM offset bank SS: as in bank_004
   DESIGN FIGURES PASS: 14 passed; FOURSTATE PASS

The flat window went from 128.6 ps to 64.8 ps and the latest sink from 605.7 to 542.7 ps. Flat setup went from -15.4 to +15.1 ps: the flat figure reads the input budget from a different reference flop than sign-off does (516 ps against 508 ps), which is why it stays below sign-off's +60.1 ps.
