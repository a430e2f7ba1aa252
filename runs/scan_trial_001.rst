Scan order trial on the bank
============================

The bank's chains are stitched by position after global placement, before the tree exists, and in release 1.0 its hold repair put 2,412 of its 2,921 hold cells on the shift paths, launch at 135.8 ps and capture at 157.4 ps on average at FF (``make hold-classes`` on release_001). This trial added a stage after the tree (``flow/common/scan_order.tcl``, database ``4_1_scan_order.odb``) that keeps each chain's members and ports and puts its flops in a new order: the flops of one leaf net together, and the leaves from the latest clock arrival at FF to the earliest, with leaves within 5 ps of the latest one left walked nearest first (specification, section Resets and scan).

All runs were on this machine, 4 to 8 threads, on the bank of commit 4ec08c4 with the stage added. The reference is a rebuild of 4ec08c4 itself on the same machine (base), whose bank gave the same hold cells as release_001.

Runs
----

* Base: ``make LEVEL=wfvbc_bank views`` of 4ec08c4, 8 threads.
* Trial a: the base's ``4_1_cts.odb`` through the new stage and ``cts_repair``, 4 threads.
* Trial b: the bank rebuilt from synthesis with the new stage and the bank's port budgets split again (``constraints/wfvbc_bank.func.sdc``), 6 threads, to the views, then ``signoff run`` (4 jobs, no ``--release``).
* Trial c: trial b's tree through the stage again after the two fixes below.

.. list-table:: Bank, shift paths and hold cells
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Base
     - Trial a
     - Trial b
   * - Steps up to a later leaf by more than 5 ps, all 6 chains
     - 150
     - 7
     - 16
   * - SI pins under the 10 ps hold margin of repair, after the tree, estimated
     - 2,320 of 4,135
     - 324
     - about 320
   * - Chain wire, sum of flop-to-flop distances
     - 8,213 um
     - 17,572 um
     - 17,938 um
   * - Hold cells after the tree's repair
     - 2,843
     - 801
     - 806
   * - Hold cells added at global route
     - 78
     - 
     - 16
   * - Hold cells in the routed bank
     - 2,921 (6.08%)
     - 
     - 822 (1.8%)

Most shift steps now stay on one leaf, where the clock-to-output (about 34 ps at FF) covers the hold time and the uncertainty: after the tree 2,416 SI pins sit at 15 to 20 ps of slack, where the base had 1,001 at 0 to 5 ps and 1,132 at 5 to 10 ps. The chains' wire doubles, which in a bank of about 190 mm of wire is under 5% more.

What failed
-----------

Trial a put each chain's first flop on its latest leaf, wherever that stood. With the new budget of 880 ps on ``scan_in``, the path from ``scan_in[1]`` to ``u_pool/current[63]`` missed setup by 2.9 ps at global route. The first flop is now the one nearest ``scan_in`` and the last the one nearest ``scan_out`` (trial c: 16 steps up, one after the first flop and one before the last in most chains).

Trial b's sign-off run failed two checks that trial c's changes address:

* ``electrical``: the stage removed the buffers in front of ``scan_out`` and behind ``scan_in`` along with the scan wires' own, so six ``scan_out`` ports met a flop with no buffer (``port_buffers``). The stage now keeps a buffer that a port drives or that drives a port, and joins the chain to it (trial c: no buffer removed).
* ``electrical``: three pins on one net in ``u_input`` reached a slew of 331.2 ps against 320 ps at SS (``u_input/_4719_/A1``), where a flop's QN now also drives a long scan wire. The stage's repair estimated the slew under the limit. It now repairs with 20% margins on slew and load (trial c: 8 buffers added).
* ``record``: the wire length moved from 183,480 to 191,630 um, outside the 2% of the recorded figure. A changed layout is recorded again by the release run.

Trial c was not routed or signed off on its own. The release run (release_002) builds the bank with these fixes from a clean clone.
