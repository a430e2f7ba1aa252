Runs
====

One row a run that decided something. Slack in ps at SS unless marked, area in um2 of standard cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - bank_001a
     - wfvbc_bank, ``IN_FLIGHT`` 8
     - placement
     - 0 (+29)
     - 0
     - not run
     - not run
     - not run
     - 2,849
     - bank_001_first_synthesis
   * - bank_001b
     - wfvbc_bank, ``IN_FLIGHT`` 12
     - placement
     - 0 (+12)
     - 0
     - not run
     - not run
     - not run
     - 3,302
     - bank_001_first_synthesis
   * - top_001
     - wfvbc, ``IN_FLIGHT`` 12
     - global route
     - 0 (+139)
     - 0
     - not run
     - 0
     - not run
     - 3,804
     - top_001_first_placement
   * - bank_002
     - wfvbc_bank, ``IN_FLIGHT`` 12
     - global route
     - -0.6
     - -0.7
     - +5.8 (FF)
     - 0
     - not run
     - 3,496
     - bank_002_clock_tree
   * - bank_003
     - wfvbc_bank, ``IN_FLIGHT`` 12
     - global route (detailed route stopped in its fourth pass)
     - -0.6
     - -0.7
     - +5.8 (FF)
     - 0
     - not run
     - 3,506
     - bank_003_route
   * - bank_004
     - wfvbc_bank, ``IN_FLIGHT`` 12
     - GDS, views and a full sign-off run (SIGNOFF PASS)
     - 0 (+15.1)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 3,501
     - bank_004_routed
   * - top_002
     - wfvbc, ``IN_FLIGHT`` 12
     - GDS, views and a full sign-off run (SIGNOFF FAIL)
     - 0 (+457)
     - 0
     - -6.6 (FF, 3 endpoints)
     - 0
     - 0
     - 3,470
     - top_002_back_end
   * - top_003
     - wfvbc, ``IN_FLIGHT`` 12, ``make signoff`` from a clean clone
     - GDS and full sign-off runs of both levels (bank SIGNOFF PASS, top SIGNOFF FAIL)
     - -7.2 (sign-off, 2 endpoints)
     - -0.01
     - -1.5 (SS, 3 endpoints)
     - 0
     - 0
     - 3,657
     - top_003_balanced_tree
   * - top_004
     - wfvbc, ``IN_FLIGHT`` 12
     - GDS and full sign-off run, SIGNOFF PASS after the route repair stage (the first run failed on 2 M6 shorts against the bank abstract)
     - +60.5 (sign-off)
     - 0
     - +1.5 (FF)
     - 0
     - 0
     - 3,725
     - top_004_fixed_clock_steps
   * - closure_001
     - both, ``make signoff`` in a clean clone of ee4cb31
     - GDS and views of both levels, SIGNOFF PASS on both, every own check passes
     - bank +15.1, top +68.8 (sign-off)
     - 0
     - bank +4.2 (FF), top +0.5 (FF)
     - 0
     - 0
     - bank 3,501, top 3,724
     - closure_001_clean_clone
   * - release_001
     - both, ``make signoff`` in a clean clone of 22a15b0 (release 1.0)
     - GDS and views of both levels, ``signoff run --release`` passes on both, every own check passes
     - bank +15.1, top +68.8 (sign-off)
     - 0
     - bank +4.2 (FF), top +0.5 (FF)
     - 0
     - 0
     - bank 3,501, top 3,724
     - release_001
   * - foot_trial_001
     - wfvbc, two changes to the foot band of global placement, on the release build
     - the tree's hold repair (attempt 1, stopped by the 10% hold guard); the tree (attempt 2, stopped)
     - met at placement
     - 0
     - not reached
     - 0 at placement
     - not run
     - not reached
     - foot_trial_001
   * - scan_trial_001
     - wfvbc_bank, chains reordered after the tree, port budgets split again
     - routed and signed off (trial b, two checks failed and were fixed); trial c to the tree's repair
     - +3.1 at global route (trial b)
     - 0
     - +10.0 (FF, global route)
     - 0
     - sign-off routing passes (trial b)
     - 3,348
     - scan_trial_001
   * - tree_trial_001
     - wfvbc, even foot, port registers' own tree, reordered chains
     - detailed route's first pass (attempt 3)
     - +95.8 at global route
     - 0
     - +6.6 (FF, global route)
     - 0
     - see record
     - 3,529 after the tree's repair
     - tree_trial_001
   * - release_002
     - both, ``make signoff`` in a clean clone of 8ddab7e, then sign-off by hand (record, then release)
     - GDS and views of both levels; SIGNOFF PASS on both levels; own clock report fails two own budgets, so no release
     - bank +5.5, top +85.6 (sign-off)
     - 0
     - bank +4.8 (FF), top +3.7 (FF)
     - 0
     - 0
     - bank 3,349, top 3,533
     - release_002
   * - release_003
     - both, clean clone of 56790a1 built to GDS, brought to 7b76f08 after the bank's ECO resized a buffer; record runs of both levels
     - bank SIGNOFF PASS (record run); top SIGNOFF FAIL on hold and slew; clock report passes every own budget; no release
     - bank +7.2, top +37.9 (sign-off)
     - 0
     - bank +4.5 (FF), top -11.5 (SS), -6.5 (FF)
     - 0
     - 0
     - bank 3,349, top 3,483
     - release_003
   * - sdc_trial_001
     - wfvbc, from the tree's repair on aa10e9b (SDC read after the wire estimate), release_003's bank
     - GDS, views, scan shift; sign-off slack and clocks pass, electrical fails (66 pins over the slew limit)
     - +72.1 (sign-off)
     - 0
     - +4.7 (sign-off)
     - 0
     - not run
     - see record
     - sdc_trial_001
   * - slew_trial_001
     - wfvbc, from global route on 87d5de4 (slew margin and fan-out limit at global route), sdc_trial_001's tree, release_003's bank, 6 threads
     - GDS; sign-off slack and clocks pass, electrical fails (132 pins over the slew limit); flat timing in mode func passes
     - +48.5 (sign-off)
     - 0
     - +3.5 (sign-off)
     - 0
     - not run
     - 3,539 after global route
     - slew_trial_001
   * - release_004
     - both, clean clone into an empty folder: the bank and the top's first stages on 87d5de4, the top from placement on fce25fd, record runs, then ``make signoff`` on 13c01cc
     - release 1.1: ``MAKE SIGNOFF: every step passed``; SIGNOFF PASS --release on both levels; every own check and the views check pass
     - bank +2.4, top +75.7 (sign-off)
     - 0
     - bank +5.3 (FF), top +3.7 (FF)
     - 0
     - 0
     - bank 3,348, top 3,619
     - release_004
   * - release_005
     - both, clean clone: the bank from synthesis on 54125fc (the repaired RTL), the top on it; sign-off record run on the bank, a plain sign-off run on the top
     - routed and extracted; not a release: the bank fails sign-off's electrical check (slew on one allocator net)
     - bank +8.7 (sign-off), top +53.2 (sign-off)
     - 0
     - bank +4.3 (FF), top +0.3 (FF)
     - 0
     - 0
     - bank 3,372, top 3,592
     - release_005
   * - eco_slew_trial_001
     - wfvbc_bank, release_005's routed bank
     - slew ECO stopped in its incremental route (415 violations after three passes)
     - not run
     - not run
     - not run
     - 0
     - 415
     - not run
     - eco_slew_trial_001
   * - release_006
     - both, clean clone: the bank from synthesis on 8352a6c's flow, the top in a second clone on an identical bank; record runs on each level, then ``make signoff`` at 03e037f
     - release 1.2
     - bank +6.1 (sign-off), top +31.5 (sign-off)
     - 0
     - bank +5.7 (FF), top +4.6 (FF)
     - 0
     - 0
     - bank 3,374, top 3,602
     - release_006
   * - release_007
     - top, clean clone from synthesis at 3d60d26 beside release_006's bank; the top's record run, then ``make signoff`` at 8030ea4
     - release 1.3
     - bank +6.1 (sign-off, release_006's bank), top +76.8 (sign-off)
     - 0
     - bank +5.7 (FF), top +0.4 (FF)
     - 0
     - 0
     - bank 3,374, top 3,594
     - release_007
