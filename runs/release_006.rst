Release run of the repaired RTL (release 1.2)
=============================================

This run laid out the RTL with the pool stage's and the ring node's repairs (design review, rows C21 and C22; RTL freeze 54125fc) with the bank's fan-out and slew settings (row C23, 5812bed) and the top's clock aim and trim on extracted wires (row C24, 8352a6c). It is a clean clone into an empty build folder (a link to a new folder under /var/cache), built on 8 threads a flow step.

How the build came about
------------------------

* The clone started at commit 4893928 and built the bank from synthesis (``make LEVEL=wfvbc_bank gds views scan-shift``). The clone was brought to 8352a6c while the bank's route ran; that commit changes only the top's tree step, its ECO trim and the top's dependency on the bank's views (``mk/top.mk``), none of which the bank's stages read.
* The top was built at 8352a6c in a second clean clone, into an empty top folder, on a copy of the bank of release_005's fix trial (the same flow files as 5812bed but for their comments), so that it could start while the clean bank was being routed. When the clean bank was done its views equalled the trial bank's: the three Liberty views, the abstract, the netlist, the SDC and the bank's final clock report byte for byte, the SPEF but for its date line, and the GDS record for record but for the dates of its library and structures. The top's build was then copied into the first clone, where every stage's stamp of input contents matched (the top's synthesis waits on the content of the bank's views since 8352a6c), so nothing was built again.

Bank
----

Stage times on 8 threads, with the top's build beside it: synthesis 1.6 minutes, global placement 1.9, tree 7.0, its repair 6.8, global route 9.4, detailed route 52.1, ECO 1.3, final 1.4 (``release_006/bank_runtimes.txt``).

* Placement's repair split 181 nets with 391 buffers (the fan-out limit of 32), and global route's repair found 4 slew misses and put in 8 buffers. Hold cells 781 after the tree's repair (56.9 um², 1.7% of the cell area).
* Detailed route: 9,993 violations after the first pass, none at the end.
* On the ECO's extraction setup was -4.0 ps at SS (4 endpoints) before and +6.1 ps after 3 threshold-voltage swaps; hold +9.7 ps at SS and +5.5 ps at FF (``release_006/bank_eco_timing.txt``). The layout, its Liberty views and its clock report equal those of release_005's fix trial.

.. list-table:: Worst slack on the bank (ps)
   :header-rows: 1
   :widths: 40 15 15 15

   * - Point
     - Setup SS
     - Hold SS
     - Hold FF
   * - Tree's repair, before
     - -110.9 (519 endpoints)
     - -25.1 (105)
     - -27.2 (223)
   * - Tree's repair, after
     - +4.4
     - +21.9
     - +8.6
   * - Global route, before repair
     - -36.5 (62)
     - +18.8
     - +2.9
   * - Global route, end of stage
     - +0.1
     - +17.5
     - +10.1
   * - Extracted, before the ECO
     - -4.0 (4)
     - +9.7
     - +5.5
   * - After 3 setup swaps
     - +6.1
     - +9.7
     - +5.5

Sign-off's record run on the bank (``signoff run --record``, ``release_006/bank_signoff_record.txt``): SIGNOFF PASS, 28 checks passed; lock not compared (the clone has no lock beside it), levels and record not applicable (the record run writes the figures). Setup +6.1 ps at SS, hold +5.7 ps at FF, no pin over the slew limit, 19,562 cells of the 50,000 planned after synthesis, 35.95 mW at TT. Mutants: one survivor of 30 (an inverted tracker entry bit, ``u_tag.u_tracker.entry[60]``) and one of 20 in control logic (``fallback_index`` stuck at 1 in the pool stage's fallback access).

Top
---

Stage times on 8 threads, with the clean bank's build beside it until its route ended: synthesis 1.3 minutes, global placement 8.4, the tree 51.7, its repair 1.7, global route 5.2, detailed route 72.0, ECO 14.6, final 1.9 (``release_006/top_runtimes.txt``).

* The tree step read the bank's sinks at 238.1 to 282.0 ps from its clock pin (flop mean 258.7 ps) and aimed the bank pins at 269.0 ps late derated at SS, 12 ps above the plan's 257 ps (row C24). It left them at 264.4 to 268.0 ps, the top flops at 512.3 / 527.5 / 539.0 ps (earliest, middle, latest) and the port registers' middle at 484.8 ps against its target of 484.9.
* The tree's repair left setup +10.3 ps at SS and hold +6.3 ps at FF, with 1,165 hold cells (3.3% of the cell area); global route began at -9.0 ps setup (4 endpoints) and -1.9 ps hold at FF (5) and ended at +29.4 ps and +6.2 ps, with 82 more hold cells and 3 slew buffers.
* The first detailed-route pass left 7,643 violations (release 1.1's target: at most 8,339), and the route ended with none after six more passes.
* On the extracted wires the bank pins read 248.1 to 261.8 ps, 4 to 19 ps earlier than the tree step's estimate. The ECO's clock trim (``release_006/top_eco_clock.txt``) swapped one step of ``u_bank1``'s chain (261.8 to 257.9 ps, inside the range of 242.4 to 259.5 ps) and one of the register chain, which took the top flops' middle from 501.7 to 516.2 ps (target 515.0) and the port registers to 478.9 to 484.8 ps, above their floor of 465.0 ps. Setup +31.2 ps at SS, hold +9.9 ps at SS and +4.6 ps at FF; no setup or hold swap (``release_006/top_eco_timing.txt``). The worst setup path runs from ``resp_ready`` to a response FIFO's count.

Sign-off's record run on the top (``signoff run --record``, with the bank's record run in ``build/signoff/wfvbc_bank``, ``release_006/top_signoff_record.txt``): SIGNOFF PASS, 28 checks passed, levels among them; lock not compared, faults not applicable (none is listed for this level), record written. Setup +31.5 ps at SS, hold +4.6 ps at FF; port skew 38.4 ps at FF against 55.6 ps, clock slew 35.0 ps; no pin over the slew limit (worst 0.291 ns at SS); IR drop 1.56% on VDD and 1.81% on VSS with each bank's own power, against 2.0%; DRC and LVS pass; 154.4 mW for the whole block at TT. Mutants: one survivor of 30 (``u_alloc.closed[13]`` stuck at 0) and one of 20 in control logic (``u_alloc.pick_valid`` stuck at 0 in the reload).

Release run
-----------

After ``runs/signoff.csv`` with both record runs' figures was committed (03e037f), ``make signoff`` ran in the first clone at that commit (``release_006/make_signoff_excerpt.txt``). It rebuilt nothing: the route repair stage passed through on each level (0 s, as it does on every call) and the scan shift simulations ran again and passed.

* ``signoff run --release`` on the bank: SIGNOFF PASS, 29 checks passed, record among them (every figure within 2% of the record run's).
* ``signoff run --release`` on the top: SIGNOFF PASS, 29 checks passed, levels and record among them.
* The views check passed on both levels: the top's 1,443 ports (744 inputs, 699 outputs) and the bank's 201 agree in netlist, abstract and each corner's model, each abstract has the die's size and every pin a shape, and the models carry 741 setup, 739 hold and 699 clock-to-output arcs (the bank's 110, 110 and 89).
* Own checks: the four-state simulation, the design figures, the clock report and flat timing pass (``release_006/own_checks.txt``).

The own reports of ``doc/reports.rst`` and the port budgets of the specification (section Partition budgets as delivered) were read on the same layout outside the release run, on the record runs' parasitics, which differ from the release run's only in their date lines: ``make clock-report``, ``make flat-timing``, ``make port-budgets``, ``make hold-classes``, ``make hop-loop``, ``make design-figures`` and ``make LEVEL=wfvbc spine-density``.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (release_004)
     - Release 1.2 (release_006)
   * - Setup at SS, bank / top (sign-off); flat
     - +2.4 / +75.7 ps; +2.4 ps
     - +6.1 / +31.5 ps; +6.1 ps
   * - Hold at FF, bank / top (sign-off); flat
     - +5.3 / +3.7 ps; +3.8 ps
     - +5.7 / +4.6 ps; +4.6 ps
   * - Hold cells, bank / top
     - 807 (1.76%) / 1,217 (3.43%)
     - 812 (1.75%) / 1,247 (3.53%)
   * - Flat insertion at SS, window
     - 474.1 to 528.3 ps, 54.2 ps
     - 478.3 to 538.4 ps, 60.1 ps
   * - Bank clock pins, port registers (nominal)
     - 231.2 to 235.9 ps, 451.5 to 457.2 ps
     - 236.2 to 247.7 ps, 455.6 to 461.8 ps
   * - IR drop, bank / top
     - 0.52% / 1.80%
     - 0.47% / 1.81%
   * - Top first detailed-route pass
     - 7,828
     - 7,643
   * - Placed cells, whole block
     - 109,914
     - 110,918

Not run or not checked
----------------------

* The lock comparison was not applicable in the clean clones, which have no lock beside them; CI compares the lock on every landing.
* The top's sign-off faults check had no fault listed for its level; the bank's three listed faults were caught.
* The bank's clock slew (57.8 ps at TT against 60 ps) and worst data slew (0.308 ns at SS against 0.32 ns) are the thinnest margins of sign-off's electrical and clock checks.
