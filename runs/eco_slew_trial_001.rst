Bank trial of a slew ECO on the routed database
================================================

release_005's bank (commit 54125fc, built in a clean clone) failed sign-off's electrical check in its record run: 46 pins at SS, 45 at TT and 47 at FF over the 0.32 ns slew limit, worst 0.392 ns at SS and 0.414 ns at FF at ``u_alloc/_13256_/A``. Every one is a load of one net, ``u_alloc/net1318``: a BUFx10 that placement's repair added drives 66 OR3 inputs of the allocator down a column about 40 um tall (x 83 to 89 um, y 45 to 84 um). The ECO stage's own extraction listed the same pins (``5_3_eco_timing.rpt``); the global-route stage had listed no slew miss. The bank has neither the top's fan-out limit at placement nor its slew margin at global route (``mk/top.mk``).

A stronger driver was tried first, in an OpenROAD session on the final database with sign-off's SS parasitics, by replacing the driver's cell in place: the far loads read 0.386 ns with an SLVT BUFx10, 0.380 ns with an SLVT BUFx12f and 0.373 ns with an SLVT BUFx16f, while the driver's own output went from 57 to 16 ps. The wire's resistance makes the far slew, so no swap of the driver mends it.

The slew ECO
------------

Commit 7c881df added a stage between the ECO and fill (``flow/common/eco_slew.tcl``, now ``flow/trials/eco_slew.tcl``): each net with a load over the limit on the ECO's extraction has its loads halved along the longer side of their box until each group holds at most 16, gets a BUFx6f at each group's middle, only the new buffers are legalized with every other cell locked, and the changed nets are routed again in sessions of their own, as the route repair stage does. The stage ran in release_005's clone on the bank's ECO database, on 8 threads:

* The net's 66 loads went into six groups of 16, 8, 9, 16, 8 and 9 (``5_3_eco_slew.txt``). Legalization moved the new buffers by 0.5 um at most.
* The first routing session stopped with DRT-1231 on ``u_pool_queue/entry[87]``'s D pin, a flop that the stage did not touch, 4 minutes in.
* The second, with that pin's net added, rerouted the whole bank (113,737 vertical and 82,081 horizontal wires in track assignment) and left 454 violations after its first pass, then 415 after each of the next three (162 metal-spacing violations on M1, 253 on M2), at 5 to 12 minutes a pass. It was stopped after 40 minutes.

Why the incremental route took the whole bank was not found: the same session type repairs single nets in the route repair stage, and the routing session read a database written after the buffers' insertion and legalization, not the detailed router's own. The stage was taken out of the flow again (c315be2), so that the bank's layout and views stay as built; the script is kept outside the flow for this record.

Not run
-------

No extraction or sign-off was run on the ECO's result, since its route did not end. A fix at the source, the top's fan-out limit of 32 at placement and 20% slew margin at global route applied to the bank, was started as a separate trial on a copy of release_005's bank (see the release_005 record).
