Release run of the ring node's second repair (release 1.3)
==========================================================

This run laid out the RTL with the ring node's completion of a packet at the ring reset limited to a flit that comes in on ``ring_in`` (design review, row C25; RTL freeze 3d60d26). Only the top's RTL changed since release 1.2; the flow files are release 1.2's. It is a clean clone into an empty build folder (a link to a new folder under /var/cache), built on 8 threads a flow step.

How the build came about
------------------------

* The clone started at commit 3d60d26. The bank of release_006 (its whole build folder, with its stamps of input contents) was copied in beside it: the bank's RTL, constraints and flow files are the same at 3d60d26 as at 03e037f, and every bank stamp matched, so no bank stage was built again.
* The top was built from synthesis (``make LEVEL=wfvbc gds views scan-shift-top``): its synthesis stamp changed with ``rtl/wfvbc_ring_node.sv``.
* The clone was brought to 0b1b73d, which changes only documents, while the top's tree step ran.

Bank
----

The bank is release_006's layout. ``signoff run --release`` on it at 0b1b73d (``release_007/bank_signoff_release.txt``): SIGNOFF PASS, 29 checks passed, record among them (every figure within 2% of release_006's record run); lock not compared (the clone has no lock beside it). Setup +6.1 ps at SS, hold +5.7 ps at FF, 35.95 mW at TT.

Top
---

Stage times on 8 threads, with no other build beside it: synthesis 1.3 minutes, global placement 9.7, placement 1.2, the tree 61.9, the scan order 0.9, the tree's repair 1.3, global route 4.5, detailed route 76.2, ECO 18.5, final 2.1 (``release_007/top_runtimes.txt``).

* Placement: 16,373 standard cells, 3,283.2 um² (release_006: 16,375 and 3,278.3 um²). The densest 10 um square of the spine is 76.6% (limit 80%), and the foot's squares are 44 to 47% (``release_007/spine_density.txt``).
* The tree step read the bank's sinks at 238.1 to 282.0 ps from its clock pin (flop mean 258.7 ps), as in release_006, and aimed the bank pins at 269.0 ps late derated at SS. It left them at 263.9 to 267.5 ps, the top flops at 511.3 / 528.4 / 537.6 ps (earliest, middle, latest) and the port registers' middle at 486.4 ps against its target of 484.2.
* The tree's repair put in 1,108 hold cells (113.1 um², 3.2% of the cell area) and left setup +100.6 ps at SS and hold +6.4 ps at FF. Global route began at +81.0 ps setup and -0.8 ps hold at FF (1 endpoint) and ended at +80.8 ps and -0.2 ps at FF (1 endpoint), with 69 more hold cells and 1 slew buffer.
* The first detailed-route pass left 7,999 violations (release 1.1's target: at most 8,339), and the route ended with none after six more passes.
* On the ECO's extraction the bank pins read 252.6 to 260.8 ps late derated, each inside its range or within the trim's tolerance of 2 ps of its ceiling of 259.5 ps, so none was trimmed. The trim swapped one step of the register chain, which took the top flops' middle from 498.9 to 513.7 ps (target 517.0) and the port registers to 479.7 to 484.0 ps, above their floor of 465.0 ps (``release_007/top_eco_clock.txt``). Setup +73.5 ps at SS, hold +20.0 ps at SS and +0.4 ps at FF; no setup or hold swap (``release_007/top_eco_timing.txt``).

Sign-off's record run on the top (``signoff run --record``, with the bank's release run of 0b1b73d in ``build/signoff/wfvbc_bank``, ``release_007/top_signoff_record.txt``): SIGNOFF PASS, 28 checks passed, levels among them; lock not compared, faults not applicable (none is listed for this level), record written. Setup +76.8 ps at SS, from ``scan_in[17]`` to ``u_bank2``'s ``scan_in[5]``; hold +0.4 ps at FF, +8.0 ps at TT and +20.0 ps at SS, on a scan path between two entries of response FIFO 2 (``gen_entry[11].entry[46]`` to the scan input of ``gen_entry[7].entry[37]``); port skew 39.0 ps at FF and 33.4 ps at SS against 55.6 ps, clock slew 35.7 ps; no pin over the slew limit (worst 0.286 ns at SS); IR drop 1.56% on VDD and 1.82% on VSS (12.8 mV) with each bank's own power, against 2.0%; DRC and LVS pass; 154.3 mW for the whole block at TT; 11,695 cells after synthesis. Mutants: one survivor of 30 (``u_alloc.closed[13]`` stuck at 0) and one of 20 in control logic (``u_alloc.pick_valid`` stuck at 0 in the reload), as in release_006.

Release run
-----------

After ``runs/signoff.csv`` with the top's record figures was committed (8030ea4), ``make signoff`` ran in the clone at that commit (``release_007/make_signoff_excerpt.txt``). It rebuilt nothing: the route repair stage passed through on each level (0 s, as it does on every call), the bank views' SDC copies were written again with the same content, and the scan shift simulations ran again and passed.

* ``signoff run --release`` on the bank: SIGNOFF PASS, 29 checks passed, record among them.
* ``signoff run --release`` on the top: SIGNOFF PASS, 29 checks passed, levels and record among them (every figure within 2% of the record run's).
* The views check passed on both levels: the top's 1,443 ports (744 inputs, 699 outputs) and the bank's 201 agree in netlist, abstract and each corner's model, and the top's models carry 741 setup, 739 hold and 699 clock-to-output arcs.
* Own checks: the four-state simulation, the design figures, the clock report and flat timing pass (``release_007/own_checks.txt``).

The own reports of ``doc/reports.rst`` and the port budgets of the specification (section Partition budgets as delivered) were read on the same layout outside the release run, on the record runs' parasitics (``build/signoff-record``): ``make clock-report`` (CLOCK REPORT PASS; bank pins 240.5 to 248.4 ps, top flops 469.7 to 507.3 ps, port registers 456.9 to 461.8 ps nominal; flat 479.7 to 539.3 ps late derated, window 59.6 ps), ``make flat-timing`` (FLAT TIMING PASS; setup +6.1 ps at SS inside ``u_bank2``, hold +0.4 ps at FF in the top), ``make port-budgets`` (0 sessions failed, every figure positive), ``make hold-classes`` and ``make design-figures`` (1,177 hold cells, 3.34%; SLVT 20.7% in the top, 24.6% in the whole block; 18,608 placed cells in the top, 110,836 in the block). ``make LEVEL=wfvbc spine-density`` read the placed top.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (release_006)
     - Release 1.3 (release_007)
   * - Setup at SS, bank / top (sign-off); flat
     - +6.1 / +31.5 ps; +6.1 ps
     - +6.1 / +76.8 ps; +6.1 ps
   * - Hold at FF, bank / top (sign-off); flat
     - +5.7 / +4.6 ps; +4.6 ps
     - +5.7 / +0.4 ps; +0.4 ps
   * - Hold cells, bank / top
     - 812 (1.75%) / 1,247 (3.53%)
     - 812 (1.75%) / 1,177 (3.34%)
   * - Flat insertion at SS, window
     - 478.3 to 538.4 ps, 60.1 ps
     - 479.7 to 539.3 ps, 59.6 ps
   * - Bank clock pins, top flops, port registers (nominal)
     - 236.2 to 247.7, 474.1 to 508.2, 455.6 to 461.8 ps
     - 240.5 to 248.4, 469.7 to 507.3, 456.9 to 461.8 ps
   * - Top port skew (sign-off)
     - 33.0 ps SS, 38.4 ps FF
     - 33.4 ps SS, 39.0 ps FF
   * - IR drop, bank / top
     - 0.47% / 1.81%
     - 0.47% / 1.82%
   * - Top first detailed-route pass, route time
     - 7,643, 72.0 min
     - 7,999, 76.2 min
   * - Thinnest port budget outside (response hold, u_bank1)
     - 9.8 ps
     - 12.9 ps
   * - Placed cells, top / whole block
     - 18,690 / 110,918
     - 18,608 / 110,836
   * - Power at TT, whole block
     - 154.4 mW
     - 154.3 mW

Not run or not checked
----------------------

* The lock comparison was not applicable in the clean clone, which has no lock beside it; CI compares the lock on every landing.
* The bank's hop loop and its own report figures were not read again: the bank's layout and parasitics are release_006's.
* The top's hold at FF is met by 0.4 ps, on a scan path between two entries of response FIFO 2 under different clock gates. Global route ended 0.2 ps short on that endpoint, and the extracted wires brought it back above zero; the ECO's hold repair acts only on a miss, so it added nothing.
* ``u_bank1``'s clock pin lands 1.6 ps under its ceiling of 250 ps nominal: the ECO's trim leaves a pin within its tolerance of 2 ps of the derated aim of 259.5 ps untouched.
* The top's faults check had no fault listed for its level.
