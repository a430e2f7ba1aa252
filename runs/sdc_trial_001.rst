Top trial with the SDC read after the wire estimate
===================================================

The top of release_003's build was made again from its tree's repair on commit aa10e9b, which reads the SDC in the tree's repair and the global-route stage only once the wires are estimated, on release_003's bank (built with 7b76f08's scripts; the bank's stages were not redone). The top was built to GDS, views and the whole-block scan shift on 8 threads, and sign-off ran its slack, electrical and clocks checks only (``signoff run signoff/wfvbc.toml --only slack,electrical,clocks``, in an output folder of its own). It is a trial, not a release: the bank is from an earlier commit, and most sign-off checks were not run.

Results
-------

.. list-table:: Worst hold and setup on the top (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Point
     - release_003
     - this trial
   * - Hold cells after the tree's repair
     - 591 (1.7%)
     - 1,122 (3.2%)
   * - Global route, end of stage, hold SS / FF
     - -8.2 / -5.8
     - +23.5 / +5.2
   * - Extracted, before the ECO, hold SS / FF
     - -23.0 / -10.4
     - +19.0 / +4.7
   * - ECO hold swaps
     - 419
     - 0
   * - Sign-off, hold (worst corner) / setup SS
     - -11.5 / +37.9
     - +4.7 / +72.1
   * - Sign-off port skew, clock slew
     - 45.7 ps, 37.6 ps
     - 45.0 ps, 39.1 ps

Sign-off's slack check passes at every corner and mode (30 of 30), and its clocks check passes (16 of 16). The electrical check FAILS: 66 pins over the 0.32 ns slew limit at SS and FF (57 at TT), the worst 0.370 ns at ``u_skid_buffer/_0899_/A`` at SS (``signoff_excerpt.txt``). release_003 had 15 such pins. The flow's design repair works to the library's limits on estimated wires, with no margin for the extracted ones; that is the next thing to fix (a slew margin in the global-route stage's repair, and the same check in the ECO stage), and it was not tried here.

The ECO's clock trim moved the top flops' middle from 504.3 to 510.4 ps (target 509.9) with one swap; the port registers stayed at 465.1 ps (earliest 462.6 ps derated, 2.4 ps under the trim's floor), since no swap of their chain landed nearer, and they lie about 0.6 ps inside their 440 ps nominal budget by the derate alone. The clock report was not run on this trial.

The first detailed-route pass left 8,270 violations, and the route took 39.0 minutes.

Not run
-------

Sign-off's other checks (DRC, LVS, routing, IR, bench, gate-level simulation, mutants and the rest), the project's own checks, the port budgets and the hold classes on this trial; a rebuild of the bank with aa10e9b's scripts.
