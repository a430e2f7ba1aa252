Top trial with slew repair at global route
==========================================

The slew misses of sdc_trial_001 were read first, in an OpenROAD session on that trial's final database with sign-off's SS parasitics: 64 of the 66 pins over the 0.32 ns limit were loads of one net, ``u_skid_buffer/net3780``, which a BUFx10 that placement's repair had added drove to 109 loads over a 26.6 um span. Its far loads read 159 ps on placement estimates, the global-route stage's report listed no slew miss, and on the extracted wires they read 370 ps: the wire capacitance is the same in both (17 and 18 fF), and the routed tree's resistance makes the difference. The other two pins were on a FIFO select of 27 loads, 2.7 ps over.

Commit 87d5de4 gave the global-route stage's ``repair_design`` a slew margin of 20% and a fan-out limit of 32 for the top (settings ``GRT_SLEW_MARGIN`` and ``GRT_MAX_FANOUT``). This trial built the top again from its tree's repair with that commit, in release_003's clone (the tree and its repair from sdc_trial_001, release_003's bank), on 6 threads instead of 8, to GDS, and ran sign-off's slack, electrical and clocks checks in an output folder of their own. It is a trial, not a release.

Results
-------

* Global route: the repair found 3 slew and 18 fan-out violations and inserted 30 buffers on 21 nets (``top_grt_repair.txt``), then 84 hold buffers; at the end of the stage setup at SS +53.1 ps, hold +23.6 ps at SS and +5.4 ps at FF.
* Detailed route: 8,454 violations after the first pass, 47.7 minutes on 6 threads.
* On the extracted wires before the ECO: setup +47.5 ps at SS, hold +19.7 ps at SS and +3.5 ps at FF (``top_eco_timing.txt``).
* Sign-off (``signoff_excerpt.txt``): slack PASS at every corner and mode (setup +48.5 ps, hold +3.5 ps), clocks PASS; electrical FAILS with 132 pins over the slew limit at SS (worst 0.448 ns at ``gen_fifo[1].u_fifo/_2194_/A1``), 21 at TT and 15 at FF.
* Flat timing in mode func, with this top and release_003's banks (``flat_timing_func.txt``): PASS at SS and FF. The path that failed flat in release_003, ``scan_in[15]`` into ``u_bank2``, keeps +19.5 ps of setup at SS; the worst hold is +3.5 ps at FF in the top.

Why slew got worse
------------------

The fan-out limit split the FIFO read-select nets at global route with BUFx2 buffers, each driving 32 loads and about 55 fF (``slew_nets.txt``): 377 ps at the buffer's own output on the extracted wires. ``repair_design`` sized those buffers in the same call that made them, before their nets had a global route, so their slew was judged without their wires. The next commit (fce25fd) sets the fan-out limit at placement, where repair sizes the new buffers on placement estimates and the tree's repair and global route see their wires, and turns the global-route limit off for the top.

Partition margin, tried and dropped
-----------------------------------

Flat timing in release_003 read ``scan_in[15]`` into ``u_bank2`` 41 ps worse than the top's own view (-2.7 ps flat against +37.9 ps in the top's sign-off): the bank's Liberty views have scalar arcs computed at an ideal edge on its inputs, and the top's wire reached the pin with a 110 ps edge at SS, which slowed the bank's first buffer from 25 to 52 ps. Commit 71bd062 let the global-route stage repair setup into the banks with 50 ps more uncertainty at their clock pins. Run on this trial's tree (the global-route stage alone, on 2 threads), it repaired no path and left the hold repair unchanged (84 cells), since the path already had the slack; and flat timing on this trial passes by 19.5 ps. The change was taken out again in fce25fd, so that the global-route script stays as the bank of release_004 was built with. The views' ideal input edge stays an open weakness.

Not run
-------

Sign-off's other checks, the project's own checks other than flat timing in mode func, flat timing in mode shift, and the clock report on this trial.
