Layout of the repaired RTL (not a release)
==========================================

This run laid out the RTL with the pool stage's and the ring node's repairs (design review, rows C21 and C22) to make release 1.2. It is a clean clone into an empty build folder (a link to a new folder under /var/cache), built on 8 threads a flow step, the bank first and then the top. It did not become a release: the bank fails sign-off's electrical check on one net, and a fix that removes that miss changes the bank's layout, so the top must be built again on it. Release 1.1 stays the latest signed-off release.

How the build came about
------------------------

* The clone started at commit 2083856 (the pool stage's repair) and built the bank. At global route, setup repair reported no iteration for 40 minutes; the stage was stopped on that reading. The log was buffered: written out when the process ended, it showed that repair had reached +0.04 ps after 274 iterations and had moved on to hold repair. A separate OpenROAD session on the tree's repair database, with global-route parasitics, had meanwhile read the failing endpoints before repair: the allocator's pick register (-64.6 ps), the pool SRAMs' ``wd_in`` (-40.6 ps, from the free walker's queue count through the walker's turn into the write-data select), the allocator's and the pool queue's clock-gate enables (-36.2 and -24.4 ps).
* Commit 54125fc selects the pool stage's write data without the walker's turn, since the data matter only in a cycle that writes, and registers the allocator's ``exhausted`` flag beside the free count; behaviour is the same in every cycle. The bank was built again from synthesis on it, and the top after it, on 54125fc's files (the commits after it change the bench, documents and trial scripts; the ring node's repair, 7d4faef, is older).
* The bank's record run (``signoff run --record``) failed the electrical check. A slew ECO on the routed bank did not end (run record eco_slew_trial_001) and was taken out of the flow; the bank's layout and views stayed as built.

Bank
----

Stage times on 8 threads, with other runs beside it at times: synthesis 2.7 minutes, global placement 4.0, tree 10.0, its repair 4.3, global route 8.1, detailed route 58.7 (10,029 violations after the first pass), ECO 2.3, final 1.5.

.. list-table:: Worst slack on the bank (ps)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Point
     - Setup SS
     - Hold SS
     - Hold FF
   * - Tree's repair, before
     - -111.1 (69 endpoints)
     - -25.0 (105)
     - -27.9 (220)
   * - Tree's repair, after
     - +3.3
     - +24.3
     - +8.3
   * - Global route, before repair
     - -38.1 (48)
     - +18.2
     - -11.2 (32)
   * - Global route, end of stage
     - +0.9
     - +19.8
     - +10.0
   * - Extracted, before the ECO
     - -9.0 (4)
     - +10.9
     - +4.3
   * - After 16 setup swaps
     - +8.7
     - +10.9
     - +4.3
   * - Sign-off (record run)
     - +8.7
     - +12.2
     - +4.3

Sign-off's record run on the bank: every check passes except electrical. Slack at every corner and mode (setup +8.7 ps at SS, hold +4.3 ps at FF), clocks (port skew 11.0 ps, clock slew 42.5 ps), IR drop 0.49% (3.4 mV), LVS, DRC, 22,811 placed cells, 35.9 mW at TT. Electrical fails on slew: 46 pins at SS, 45 at TT and 47 at FF over 0.32 ns, all loads of ``u_alloc/net1318`` (worst 0.392 ns at SS, 0.414 ns at FF; eco_slew_trial_001).

Top
---

The top was built on this run's bank, on 8 threads, with the bank trial and the other runs beside it for most of its route: synthesis 1.8 minutes, global placement 10.2, the tree 46.2, its repair 1.2, global route 6.1, detailed route 76.9, ECO 16.1, final 2.2.

* The tree's repair left setup +111.9 ps at SS and hold +24.8 ps at SS and +7.2 ps at FF; global route ended at +108.2 ps setup and -1.7 ps hold at FF (8 endpoints, 7.2 ps in all).
* The first detailed-route pass left 7,800 violations (release 1.1's target: at most 8,339), and the route ended with none after four more passes.
* On the extracted wires the ECO's clock trim moved the top flops' middle from 491.0 to 505.1 ps late derated at SS (target 503.7) with one swap; the port registers came to 459.0 to 462.0 ps, under their floor of 465.0 ps, with no swap of their own (``5_3_eco_clock.rpt``). Setup +53.5 ps at SS, hold +12.0 ps at SS and +0.3 ps at FF; no hold or setup swap, no pin over the slew limit.
* Sign-off on the top (``signoff run``, neither record nor release, with the bank's record run in ``build/signoff/wfvbc_bank``): every check of the top itself passes (27), among them slack (setup +53.2 ps at SS, hold +0.3 ps at FF and +12.0 ps at SS), electrical, clocks (port skew 47.1 ps against 55.6 ps, clock slew 44.7 ps), DRC, LVS and IR (1.95% with each bank's power, against 2.0%). Two fail: levels, since the bank's run fails, and record, since setup at SS moved from release 1.1's recorded +75.7 ps to +53.2 ps, outside the record's 2%. 18,594 placed cells, 154.4 mW for the whole block at TT.
* The top's hold at FF (+0.3 ps), its IR drop (1.95%) and its port registers (under their floor in the ECO's clock trim) are thinner than release 1.1's (+3.7 ps, 1.80%, 474.2 ps at the earliest); the top is to be built again on the fixed bank in any case.

Not run or not checked
----------------------

* ``signoff run --release`` and ``make signoff`` were not run: the bank's electrical check fails, so neither could pass, and a bank with the fix below needs the top built again.
* Of the project's own checks (``make own-checks`` on this build, with the bank's record run and the top's plain run as ``build/signoff``), the four-state simulation and the design figures pass (``design_figures.txt``): hold cells 883 in the bank (1.91% of its cell area) and 1,174 in the top (3.34%), SLVT 25.6% in the bank, 20.8% in the top and 24.8% of the whole block's 109,838 cells, the bank at 53.2% utilization at its floorplan. The clock report (``clock_report_excerpt.txt``) passes the flat insertion, 457.8 to 526.7 ps late derated at SS with a window of 68.9 ps, and the bank's budgets, and FAILS two of the top's: the banks' clock pins at 224.7 to 235.6 ps nominal against a floor of 228 ps, and the port registers at 436.0 to 442.0 ps against a floor of 440 ps. The top's tree and ECO trim are to be read again on the fixed bank. Flat timing passes in both modes at SS and FF (``flat_timing_excerpt.txt``): setup +8.7 ps at SS (inside a bank), hold +0.3 ps at FF and +12.0 ps at SS; the thinnest crossing into a bank in setup is ``scan_in[13]`` into ``u_bank2`` at +10.5 ps. ``make own-checks`` therefore ends FAIL, on the clock report alone.
* ``make port-budgets``, ``make hold-classes`` and ``make hop-loop`` were not run on this build.

The fix at the source
---------------------

The bank was built again from its placement in a separate clone (``/var/cache/trial7``, commit 1f049d9 with two uncommitted changes, on a copy of this run's bank build), with the top's fix: a fan-out limit of 32 in the placement's repair (a ``flow/wfvbc_bank/place_buffers.tcl`` with ``set_max_fanout 32``, as in ``flow/wfvbc/place_buffers.tcl``) and a 20% slew margin with no fan-out limit at global route (``GRT_SLEW_MARGIN=20``, ``GRT_MAX_FANOUT=0``, as ``mk/top.mk`` sets for the top). The two settings were committed after the trial, at 5812bed (``flow/wfvbc_bank/place_buffers.tcl``, ``mk/bank.mk``), with comments of their own, so the next bank build runs its placement again.

* Placement's repair split 181 nets with 391 buffers (the fan-out limit), and global route's repair found 4 slew misses and put in 8 buffers. Setup at SS after the tree's repair +4.4 ps, at the end of global route +0.1 ps; hold cells 781 (1.7% of the cell area) after the tree's repair.
* Detailed route: 9,993 violations after the first pass, none at the end, 62.6 minutes with the top's route beside it.
* On the ECO's extraction no pin is over the slew limit; setup -4.0 ps at SS (4 endpoints) before and +6.1 ps after 3 swaps, hold +9.7 ps at SS and +5.5 ps at FF.
* Sign-off on the trial bank, only the groups parasitics, electrical, slack, clocks and IR (``signoff run --only``, an output folder of its own): all five pass. No pin is over the slew limit; setup +6.1 ps at SS, hold +5.7 ps at FF and +10.0 ps at SS, port skew 12.2 ps, clock slew 57.8 ps (limit 60 ps, the thinnest figure), IR drop 0.47%. Its other checks were not run.

The bank's Liberty views and abstract differ from this run's, and so does its clock report (flop mean 258.7 ps late derated at SS against 260.8 ps), so the top's synthesis and tree must be run again on it.
