# Whitefish-VBC

Whitefish-VBC is the snapshot-aware extent-map cache of a storage DPU. It maps a volume, a 4 KiB-block extent and a snapshot generation to a 36-bit physical block number. Requests arrive on a 112-bit valid/ready port and responses leave on a 72-bit port, out of order by tag. Four hardened bank partitions (`wfvbc_bank`, each with four 128x64 tag SRAMs and four 256x64 version-pool SRAMs) sit around a top spine (`wfvbc`) that hashes requests to the banks, merges their responses, carries a neighbour's 576-bit write-data bus through two flop stages and holds the block's node on the 16-bit register ring. The target is ASAP7 at 900 MHz.

![Routed bank partition, run release_006 (the bank of releases 1.2 and 1.3)](doc/images/wfvbc_bank_route_release_006.png)

![Routed top, run release_007 (release 1.3)](doc/images/wfvbc_route_release_007.png)

Pictures of earlier runs: `doc/images/wfvbc_route_release_006.png` (release_006, release 1.2), `doc/images/wfvbc_bank_route_release_004.png` and `doc/images/wfvbc_route_release_004.png` (release_004, release 1.1), `doc/images/wfvbc_bank_route.png` and `doc/images/wfvbc_route.png` (release_001, release 1.0), `doc/images/wfvbc_route_release_002.png` (release_002, not a release).

## Releases

**The latest signed-off release is 1.3, commit 8030ea4 (tag `v1.3`), run release_007 (`runs/release_007.rst`), on the RTL frozen at 3d60d26.** `make signoff` at 8030ea4 rebuilt nothing and ended with `MAKE SIGNOFF: every step passed`: SIGNOFF PASS under `signoff run --release` on the bank and on the top, the views check of both levels, and every own check (flat timing, clock report, design figures, four-state simulation). It lays out the ring node's second repair (design review, row C25): at the edge at which the synchronized ring reset acts, the node completes a forwarded header only with a flit that comes in on `ring_in` at that edge, so a passing one-flit packet stays one flit long. Only the top's RTL changed; the flow files are release 1.2's. The run built the top from synthesis in a clean clone beside a copy of release_006's bank, whose stamps of input contents all matched, ran `signoff run --release` on the bank and `signoff run --record` on the top (both SIGNOFF PASS), and then the release run above. The commits after 8030ea4 add only records and documents. `runs/signoff.csv` holds the top's figures of release_007 and the bank's of release_006.

Release 1.2 is commit 03e037f (tag `v1.2`, run release_006, `runs/release_006.rst`). It is signed off at its own figures, on the RTL of 54125fc, which has the ring node fault that release 1.3 mends (row C25). Its bank is the bank of release 1.3.

Release 1.1 is commit 13c01cc (tag `v1.1`, run release_004, `runs/release_004.rst`). It is signed off at its own figures, on the RTL of 717a741, which has the two faults that release 1.2 mends (rows C21 and C22). Run release_005 (`runs/release_005.rst`) laid out the repaired RTL first and was not a release: the bank failed sign-off's slew limit on one net, and the top's clock report put a bank clock pin and the port registers under their floors.

Release 1.0 is commit 22a15b0 (tag `v1.0`, run release_001, `runs/release_001.rst`) and stays signed off at its own figures.

To build a release:

```sh
git checkout v1.3
ln -s /var/cache/SOME_EMPTY_FOLDER build   # about 6.5 GB of outputs
make signoff                               # about 5.5 hours on 15 cores, 8 threads a flow step
```

The hand-off views are then in `build/wfvbc/views` and `build/wfvbc_bank/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for each mode), the sign-off reports in `build/signoff/LEVEL`, and the own checks in `build/own_checks`. `doc/integration.rst` lists each view with how it was checked.

Release 1.1 took back the area that release 1.0's hold repair spent, at its cause. From release 1.0 to 1.1 the flow changed as follows:
- a stage after the tree (`flow/common/scan_order.tcl`) puts every chain of both levels in an order that keeps each leaf's flops together and steps from later to earlier clocks, with the chain's ends at its ports (scan_trial_001);
- the top's tree gives pass-through stage 1 a branch of its own, aimed 35 ps ahead of the top's flops, stands its register root beside the clock port and splits any leaf far slower than its siblings (tree_trial_001);
- the top's global placement fills the foot band evenly;
- the bank's port budgets are split again so that both sides meet them (specification, section Partition port budgets);
- the global-route stage judges every SRAM clock in every round of its balance;
- `make views-check` reads each level's LEF and Liberty against its netlist and runs in `make signoff` on both levels; `make signoff-record` writes the sign-off record in runs of its own;
- the top's ECO stage trims its clock on the extracted wires (`flow/wfvbc/eco_clock.tcl`) by threshold-voltage swaps of its delay steps, and the clock report judges the port registers against their own budget of 440 to 480 ps nominal;
- the ECO's setup repair skips `repair_timing`'s last-gasp phase, which had resized a buffer on the routed bank, and stops on any change of size;
- the tree's repair and the global-route stage read the SDC only once the wires are estimated, since the SDC takes the register nearest the mean clock arrival as the inputs' reference when it is read (sdc_trial_001);
- the top limits fan-out to 32 at placement and repairs slew at global route with a 20% margin, since nets with many loads read far slower extracted than estimated (slew_trial_001, release_004).

Since release 1.1 (in release 1.2):
- the pool stage writes in the cycle after a read, from the read data, writes a tail append's new version in the cycle in which its walk ends, lets the next request start in the cycle in which a walk that writes nothing ends, selects its write data without the walker's turn, and the allocator registers its `exhausted` flag (design review, row C21);
- the ring node follows a header that left on `ring_out` at the edge before the ring reset acts with one more flit at that edge, so a reset never cuts a two-flit packet (row C22); the four-state check reads `ring_out` from the edge after the reset acts;
- the interface specification states the throughput of the requests that hold the tag stage or the pool, the main reset's discard window and the ring reset's packet boundary;
- the bank limits fan-out to 32 at placement and repairs slew at global route with a 20% margin, as the top does (row C23, release_005);
- a hand-off view whose content is unchanged keeps its file and date, and the top's synthesis waits on the content of the bank's views, not their dates, so that the top is not built again for a bank change that does not reach its views;
- the top's tree step aims the bank clock pins 12 ps above the plan's 257 ps late derated, since the extracted wires read them earlier, and the ECO's clock trim brings a bank pin that lands outside its range back into it by its own chain's threshold flavours (row C24, release_006).

Since release 1.2 (in release 1.3):
- the ring node completes a forwarded header at the edge at which the ring reset acts only with a flit that comes in on `ring_in` at that edge, and its own response with its data flit from the bridge (row C25); the bench's `ring` run sweeps the ring reset over 60 `clk` offsets of passing one-flit packets and checks every flit on `ring_out` against `ring_in` one cycle before;
- no flow, constraint or bank change.

## Targets and results

The figures come from run release_007 (release 1.3, records at commit 8030ea4): sign-off's record run on the top, the bank's record run of release_006 (the same bank layout, which passed `signoff run --release` again in release_007), and the own checks on release_007's build.

| Target | Limit | Measured |
|---|---|---|
| Main clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.111 ns | bank +6.1 ps (sign-off); top +76.8 ps (sign-off); flat across both levels +6.1 ps (inside u_bank2), +35.1 ps across the boundary |
| Hold at every corner, 8 ps uncertainty | 0 ps slack | bank +5.7 ps at FF, +10.0 ps at SS (sign-off); top +0.4 ps at FF, +20.0 ps at SS (sign-off); flat +0.4 ps at FF, +20.0 ps at SS |
| Ring clock 100 MHz, scan shift 100 MHz | 10 ns | bank shift setup +6.77 ns, hold +5.7 ps at FF; top shift setup +5.66 ns, hold +0.4 ps at FF |
| Port budgets (request 500 ps, response 445 ps, bus 555 ps, ring 4 ns) | as listed | sign-off sdc and constrained checks pass on both levels |
| Insertion delay at every flop and SRAM clock pin | at most 595 ps | flat 479.7 to 539.3 ps late derated at SS; each level within its budget (clock report) |
| Skew across both levels | at most 100 ps | flat window 59.6 ps; top port skew 33.4 ps at SS and 39.0 ps at FF against 55.6 ps (sign-off) |
| Hold buffers | under 10% of cell area | bank 812 cells, 1.75%; top 1,177 cells, 3.34% |
| SLVT share | at most 32% of cells | bank 25.4%; top 20.7%; whole block 24.6% |
| Partition utilization at start | 53% | 53.2% |
| Plain channels between partitions | at most 10 um | 5.04 um |
| Static IR drop per rail (bank 1.0%, top 2.0%) | 3% in total | bank 0.47% (3.3 mV); top 1.82% (12.8 mV), with each bank's own power (sign-off) |
| Accepts per 1,000 cycles (workload run) | at least 990 | 1,000 (bench `workload`) |
| Head-hit latency | at most 10 cycles | 9 cycles (bench `latency`) |
| Mutants caught (top draw, bank draw) | 85% of 30, 70% of 20 | 29/30 and 19/20 on both levels |
| RTL coverage | 90% lines and branches | bank 99.8% lines, 98.5% branches; top 99.9% lines, 98.9% branches (sign-off) |
| Placed cells (planned 113,000) | estimate | bank 23,057 each; top 18,608; whole block 110,836 |

Release 1.1's own targets stay the targets of releases 1.2 and 1.3 (`runs/release_005.rst` was not a release):

| Figure | Release 1.0 (release_001) | Release 1.1 target | Release 1.1 (release_004) | release_005 | Release 1.2 (release_006) | Release 1.3 (release_007) |
|---|---|---|---|---|---|---|
| Top hold cells | 3,231, 8.85% | at most 1,615 | 1,217, 3.43% | 1,174, 3.34% | 1,247, 3.53% | 1,177, 3.34% |
| Bank hold cells | 2,921, 6.08% | at most 1,460 | 807, 1.76% | 883, 1.91% | 812, 1.75% | 812, 1.75% (release_006's bank) |
| Hold at FF, bank / top (sign-off); flat | +4.2 / +0.5 ps; +0.5 ps | at least 0 | +5.3 / +3.7 ps; +3.8 ps | +4.3 / +0.3 ps; +0.3 ps | +5.7 / +4.6 ps; +4.6 ps | +5.7 / +0.4 ps; +0.4 ps |
| Setup at SS, bank / top (sign-off); flat | +15.1 / +68.8 ps; +15.1 ps | at least 0 | +2.4 / +75.7 ps; +2.4 ps | +8.7 / +53.2 ps; +8.7 ps | +6.1 / +31.5 ps; +6.1 ps | +6.1 / +76.8 ps; +6.1 ps |
| Flat insertion, late derated at SS | 476.9 to 538.3 ps | at most 595 ps | 474.1 to 528.3 ps | 457.8 to 526.7 ps | 478.3 to 538.4 ps | 479.7 to 539.3 ps |
| Window across both levels | 61.4 ps | at most 100 ps | 54.2 ps | 68.9 ps | 60.1 ps | 59.6 ps |
| Top port skew (sign-off) | 25.8 ps SS, 28.3 ps FF | within 55.6 ps | 30.9 ps SS, 38.8 ps FF | 47.1 ps | 33.0 ps SS, 38.4 ps FF | 33.4 ps SS, 39.0 ps FF |
| Densest 10 um square of the spine after placement | 98.0% | at most 80% | 74.8% (the foot 44 to 46%) | not run | 77.2% (the foot 44 to 46%) | 76.6% (the foot 44 to 47%) |
| Top detailed route, first-pass violations and time | 16,679, 86.8 min | at most half | 7,828, 34.9 min | 7,800, 76.9 min | 7,643, 72.0 min | 7,999, 76.2 min |
| Bank port budgets, each group and bank | four overruns | met by both sides | met by both sides in both modes | not run | met by both sides in both modes; thinnest the response's hold at u_bank1, 9.8 ps outside, and `scan_in` hold, 5.8 ps inside; flat 14.5 ps or more (`make port-budgets`) | met by both sides in both modes; thinnest the response's hold at u_bank1, 12.9 ps outside, and `scan_in` hold, 5.8 ps inside; flat 14.6 ps or more (`make port-budgets`) |
| SIGNOFF PASS --release on both levels, every own check | pass | pass | pass (`make signoff`) | bank fails slew, clock report fails | pass (`make signoff`) | pass (`make signoff`) |

The top's route times are wall-clock times: release_004's 34.9 minutes ran alone, release_005's and release_006's shared the machine with a bank's route for most of their length, and release_007's 76.2 minutes ran with no other build beside it, after a first pass with 356 more violations than release_006's.

## Status

Release 1.3 (commit 8030ea4, tag `v1.3`) is signed off: `make signoff` in a clean clone (release_007) ended with `MAKE SIGNOFF: every step passed`, and every target above, release 1.1's own among them, is met. The figures in this README come from that run and its record runs unless a line names another; the bank's are those of its layout, built in release_006. `signoff/pending` is empty.

Closed:
- the interface specification, the specification, the design review table, and the reference model with its tests (48 pass);
- the two Murphi models (`make model`), which pass and catch each of the four review fixes when it is removed;
- the complete RTL at full size, frozen at commit 3d60d26 with the pool stage's repair and the ring node's two repairs (rows C21, C22 and C25);
- the testbench: all twelve runs pass at RTL and on both levels' final netlists from random starts (sign-off's gatesim). It holds runs of 200 evicting fills, 200 fills below the head that end EXISTS and 200 UPDATED forks at one per two cycles (382 cycles each), FILLED tail appends at three cycles each in every bank, the pool stage's saved-entry writes on every bank, and a ring reset swept over 130 `clk` offsets of a register access and 60 of passing packets, where every packet must have two flits; each of these failed on release 1.1's RTL. A third sweep, over 60 offsets of passing one-flit packets, checks every flit on `ring_out` against `ring_in` one cycle before and each packet's length; it failed on release 1.2's RTL. Coverage: 99.9% of lines and 98.9% of branches of the whole block, 99.8% and 98.5% of the bank; coverage and mutants run in CI;
- the bank: scan (six chains) ordered against its tree, clock tree with the SRAMs on the register tree, fan-out limit at placement and slew margin at global route, routing, ECO, GDS, the hand-off views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF, SDC, GDS) and SIGNOFF PASS --release;
- the top: scan stitching of its eight chains ordered against the tree, the whole-block scan shift simulation, its tree with bank trunks, branch balancing, the port registers' own branch and the ECO's clock trim of the bank pins, the top flops and the port registers on extracted wires, buffers at every bank output, hold repair that leaves 60 ps of setup, its hand-off views, and SIGNOFF PASS --release;
- release 1.1's targets, kept in release 1.3: hold cells at 1,177 in the top (from 3,231 in release 1.0) and 812 in each bank (from 2,921), the spine's foot evenly filled, the top's first detailed-route pass at 7,999 (from 16,679), and the bank's port budgets met by both sides;
- flat timing across both levels in both modes at SS and FF, and the flat clock: insertion 479.7 to 539.3 ps late derated at SS (limit 595 ps), a window of 59.6 ps (limit 100 ps);
- the clock budgets of each level (specification, section Clocking), held by the clock report: the bank pins at 240.5 to 248.4 ps nominal (228 to 250), the top's flops at 469.7 to 507.3 ps (452 to 520) and the port registers at 456.9 to 461.8 ps (440 to 480);
- the frozen outlines (bank 102.33 x 136.08 um, top 268.272 x 281.34 um), which both floorplans keep.

Open and weak:
- the bank's setup slack at SS is +6.1 ps (sign-off and flat), the thinnest setup figure of the release: a tracker overlay bit into an allocator clock gate's enable, after three threshold-voltage swaps in the ECO;
- hold at FF is met by only 0.4 ps in the top (sign-off and flat), the thinnest figure of the release: a scan path from `gen_entry[11].entry[46]` to the scan input of `gen_entry[7].entry[37]` in response FIFO 2, whose two entries' clock gates put the capture about 45 ps after the launch at FF. Global route ended 0.2 ps short on one endpoint, and the ECO's hold repair acts only on a miss; the bank's hold at FF is +5.7 ps;
- the bank's clock slew is 57.8 ps at TT against sign-off's 60 ps, and its worst data slew 0.308 ns at SS against 0.32 ns;
- `u_bank1`'s clock pin lands at 248.4 ps nominal, 1.6 ps under its ceiling of 250 ps: the ECO's trim leaves a pin within 2 ps of its derated aim untouched;
- the bank's Liberty views have scalar arcs at an ideal input edge, so a level above that drives a bank input with a slow edge reads that input too kindly (design review, row C20); flat timing covers it, and a slew limit at the bank's inputs in the views would be the fix;
- the global-route SRAM balance can overshoot by a whole step on an SRAM stepped for the first time;
- the top's tree step takes about an hour (51.7 minutes in release_006, 61.9 in release_007), most of it in trials of its delay steps;
- four mutants survive, 29 of 30 and 19 of 20 caught on each level (sign-off's record runs of release_007 on the top and release_006 on the bank). On the top, two change only which free index the allocator hands out (`u_alloc.closed[13]` stuck at 0, `u_alloc.pick_valid` stuck at 0 in the reload). On the bank, one flips a tracker entry bit that no request reads (`u_tag.u_tracker.entry[60]`), and the control draw's survivor is one of two that the mutant check leaves undecided in turn from run to run: the pool stage's fallback index stuck at the saved index in the tail-link write, or the tracker's load enable stuck high. The specification leaves all of them unobservable at the ports;
- the route repair stage stays in the flow as a guard and logs when it acts (it passed through on both levels in release_006 and on the top in release_007). Its pass-through copies the database with the input's date, so each later `make` call reruns it (0 s);
- the slew ECO tried on release_005's bank (eco_slew_trial_001) is kept in `flow/trials/eco_slew.tcl`, outside the build and CI; it runs at commit c315be2, on a routed bank of that flow, and the layouts of releases 1.2 and 1.3 do not need it;
- ASAP7 has one extraction rule set, so the SPEF of the three corners are the same file; the SRAMs' typical-only models make every SRAM arc, the SRAMs' power and the IR drop estimates.

Sign-off is the machine's `signoff` command: only its SIGNOFF PASS counts. The project's own checks (`make own-checks`) cover what it does not measure: flat timing across both levels, insertion and skew at every sink, utilization, channels, SLVT share, hold-buffer area and a four-state reset simulation.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the reference model's tests, the sign-off command's lock, design, bench and mutant checks on both levels, the bank flow through placement with its floorplan check and early sign-off, and the top's synthesis with its early sign-off.

| Target | What it does |
|---|---|
| `make LEVEL=wfvbc_bank place` | bank synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make LEVEL=wfvbc_bank gds views` | bank clock tree, repair, routing, ECO, fill, GDS and hand-off views in `build/wfvbc_bank/views` |
| `make LEVEL=wfvbc gds views` | the top on the bank's views, through GDS and its own views |
| `make signoff` | both levels from a clean checkout to GDS and views, then `signoff run --release` on each level, the views' SPEF at each corner, and the project's own checks (outside CI, about 3.5 hours) |
| `make LEVEL=wfvbc_bank scan-shift`, `make LEVEL=wfvbc scan-shift-top` | zero-delay shift through every chain of the bank, or of the whole block |
| `make model` | the two Murphi models (outside CI, about 4 minutes) |
| `make own-checks` | flat timing, clock report, design figures, four-state simulation |
| `make hold-classes`, `make hop-loop`, `make port-budgets` | reports: hold cells of both levels by path class, the bank's hop loop with its SRAM clock arrivals, and the bank's port budgets beside what each level delivered |
| `make check-floorplan` | floorplan and scan targets of a placed level |

Outputs go to `build/`, which should be a link to a cache folder. Every result is rebuilt from the committed files.

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's `rumur` for `make model`.

## Documents

- `doc/interface.rst`: ports, request and response words, function, ordering, ring protocol, registers and resets.
- `doc/specification.rst`: units, pipeline, budgets and what each level delivered against them, clocking, floorplan and power.
- `doc/design_review.rst`: the review findings with their tests and runs.
- `doc/integration.rst`: notes for chip integration.
- `doc/reports.rst`: the clock report, flat timing and port budgets of the release.
- `runs/runs.rst`: the table of runs, with a record of each.
