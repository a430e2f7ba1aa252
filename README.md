# Whitefish-VBC

Whitefish-VBC is the snapshot-aware extent-map cache of a storage DPU. It maps a volume, a 4 KiB-block extent and a snapshot generation to a 36-bit physical block number. Requests arrive on a 112-bit valid/ready port and responses leave on a 72-bit port, out of order by tag. Four hardened bank partitions (`wfvbc_bank`, each with four 128x64 tag SRAMs and four 256x64 version-pool SRAMs) sit around a top spine (`wfvbc`) that hashes requests to the banks, merges their responses, carries a neighbour's 576-bit write-data bus through two flop stages and holds the block's node on the 16-bit register ring. The target is ASAP7 at 900 MHz.

![Routed bank partition, run release_004 (release 1.1)](doc/images/wfvbc_bank_route_release_004.png)

![Routed top, run release_004 (release 1.1)](doc/images/wfvbc_route_release_004.png)

Pictures of earlier runs: `doc/images/wfvbc_bank_route.png` and `doc/images/wfvbc_route.png` (release_001, release 1.0), `doc/images/wfvbc_route_release_002.png` (release_002, not a release).

## Releases

**The latest signed-off release is 1.1, commit 13c01cc (tag `v1.1`).** Its RTL has two faults that the ports show, mended since at commit 54125fc (design review, rows C21 and C22): the pool stage spent an idle cycle between a request's read and its write, so evicting fills, UPDATED forks and fills below the head that end EXISTS ran at one per three cycles of their bank instead of one per two; and a ring reset could cut a packet on `ring_out` after its header. The layout of the mended RTL, run release_005 (`runs/release_005.rst`), is built but not signed off: the bank fails sign-off's electrical check on one net's slew (first item under Open), while every other check of the bank passes, with setup +8.7 ps at SS and hold +4.3 ps at FF. The top, built on that bank, passes every sign-off check of its own (setup +53.2 ps at SS, hold +0.3 ps at FF, IR drop 1.95%, first detailed-route pass 7,800 violations) and fails only the bank's verdict and the record of release 1.1's figures, while the own clock report finds the banks' clock pins (224.7 ps nominal at the earliest, floor 228) and the port registers (436.0 ps, floor 440) under their budgets; hold cells are 883 in the bank (1.91%) and 1,174 in the top (3.34%), within release 1.1's targets. The bank built again with the top's fan-out limit at placement and slew margin at global route passed sign-off's electrical, slack, clocks and IR checks in a trial (setup +6.1 ps, hold +5.7 ps at FF, clock slew 57.8 ps against 60 ps); both settings are committed (5812bed), and with them the bank and the top must be built again and the release run made, which is the next step.

**Release 1.1 is commit 13c01cc (tag `v1.1`).** Run release_004 (`runs/release_004.rst`) built it in a clean clone into an empty build folder, ran `signoff run --record` on each level, and then `make signoff` at 13c01cc, which rebuilt nothing and ended with `MAKE SIGNOFF: every step passed`: SIGNOFF PASS under `signoff run --release` on the bank and on the top, the views check of both levels, and every own check (flat timing, clock report, design figures, four-state simulation). `runs/signoff.csv` holds release_004's figures. The build did not run from the empty folder to the end at one commit: the bank and the top's first stages ran on 87d5de4, the top from its placement on, on fce25fd, and `make signoff` on 13c01cc; the files that the bank's stages read are the same at all three, and every stage's stamp of input contents matched at 13c01cc. The commits after 13c01cc add only records and documents.

Release 1.0 is commit 22a15b0 (tag `v1.0`, run release_001, `runs/release_001.rst`) and stays signed off at its own figures.

To build a release:

```sh
git checkout v1.1
ln -s /var/cache/SOME_EMPTY_FOLDER build   # about 6.5 GB of outputs
make signoff                               # about 3.5 hours on 15 cores, 8 threads a flow step
```

The hand-off views are then in `build/wfvbc/views` and `build/wfvbc_bank/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for each mode), the sign-off reports in `build/signoff/LEVEL`, and the own checks in `build/own_checks`. `doc/integration.rst` lists each view with how it was checked.

Release 1.1 takes back the area that release 1.0's hold repair spent, at its cause. Since release 1.0 the flow has changed as follows:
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

Since release 1.1:
- the pool stage writes in the cycle after a read, from the read data, writes a tail append's new version in the cycle in which its walk ends, lets the next request start in the cycle in which a walk that writes nothing ends, selects its write data without the walker's turn, and the allocator registers its `exhausted` flag (design review, row C21);
- the ring node follows a header on `ring_out` with its data flit at the edge at which the ring reset acts, so a reset never cuts a packet (row C22); the four-state check reads `ring_out` from the edge after the reset acts;
- the interface specification states the throughput of the requests that hold the tag stage or the pool, the main reset's discard window and the ring reset's packet boundary;
- the bank limits fan-out to 32 at placement and repairs slew at global route with a 20% margin, as the top does (row C23, release_005);
- a hand-off view whose content is unchanged keeps its file and date, so that the top is not built again for a bank change that does not reach its views.

## Targets and results

The figures come from run release_004 (release 1.1, commit 13c01cc) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.111 ns | bank +2.4 ps (sign-off); top +75.7 ps (sign-off); flat across both levels +2.4 ps (inside u_bank0), +37.3 ps across the boundary | release_004 |
| Hold at every corner, 8 ps uncertainty | 0 ps slack | bank +5.3 ps at FF, +16.0 ps at SS (sign-off); top +3.7 ps at FF, +5.7 ps at SS (sign-off); flat +3.8 ps at FF, +5.3 ps at SS | release_004 |
| Ring clock 100 MHz, scan shift 100 MHz | 10 ns | bank shift setup +6.76 ns, hold +5.3 ps at FF; top shift setup +5.70 ns, hold +3.7 ps at FF | release_004 |
| Port budgets (request 500 ps, response 445 ps, bus 555 ps, ring 4 ns) | as listed | sign-off sdc and constrained checks pass on both levels | release_004 |
| Insertion delay at every flop and SRAM clock pin | at most 595 ps | flat 474.1 to 528.3 ps late derated at SS; each level within its budget (clock report) | release_004 |
| Skew across both levels | at most 100 ps | flat window 54.2 ps; top port skew 30.9 ps at SS and 38.8 ps at FF against 55.6 ps (sign-off) | release_004 |
| Hold buffers | under 10% of cell area | bank 807 cells, 1.76%; top 1,217 cells, 3.43% | release_004 |
| SLVT share | at most 32% of cells | bank 29.8%; top 20.8%; whole block 28.2% | release_004 |
| Partition utilization at start | 53% | 53.0% | release_004 |
| Plain channels between partitions | at most 10 um | 5.04 um | release_004 |
| Static IR drop per rail (bank 1.0%, top 2.0%) | 3% in total | bank 0.52% (3.7 mV); top 1.80% (12.6 mV), with each bank's own power (sign-off) | release_004 |
| Accepts per 1,000 cycles (workload run) | at least 990 | 1,000 | release_004, bench `workload` |
| Head-hit latency | at most 10 cycles | 9 cycles | release_004, bench `latency` |
| Mutants caught (top draw, bank draw) | 85% of 30, 70% of 20 | 29/30 and 19/20 on both levels | release_004 |
| RTL coverage | 90% lines and branches | bank 99.8% lines, 97.9% branches; top 99.8% lines, 98.5% branches (sign-off) | release_004 |
| Placed cells (planned 113,000) | estimate | bank 22,810 each; top 18,674; whole block 109,914 | release_004 |

Release 1.1's own targets, against release 1.0 and the runs between (`runs/release_002.rst`, `runs/release_003.rst`, neither a release):

| Figure | Release 1.0 (release_001) | Release 1.1 target | release_002 | release_003 | Release 1.1 (release_004) |
|---|---|---|---|---|---|
| Top hold cells | 3,231, 8.85% | at most 1,615 | 1,210, 3.49% | 678, 1.99% (hold fails) | 1,217, 3.43% |
| Bank hold cells | 2,921, 6.08% | at most 1,460 | 813, 1.77% | 813, 1.77% | 807, 1.76% |
| Hold at FF, bank / top (sign-off); flat | +4.2 / +0.5 ps; +0.5 ps | at least 0 | +4.8 / +3.7 ps | +4.5 / -6.5 ps | +5.3 / +3.7 ps; +3.8 ps |
| Setup at SS, bank / top (sign-off); flat | +15.1 / +68.8 ps; +15.1 ps | at least 0 | +5.5 / +85.6 ps | +7.2 / +37.9 ps | +2.4 / +75.7 ps; +2.4 ps |
| Flat insertion, late derated at SS | 476.9 to 538.3 ps | at most 595 ps | 445.1 to 523.8 ps | 462.9 to 533.6 ps | 474.1 to 528.3 ps |
| Window across both levels | 61.4 ps | at most 100 ps | 78.7 ps | 70.7 ps | 54.2 ps |
| Top port skew (sign-off) | 25.8 ps SS, 28.3 ps FF | within 55.6 ps | 36.9 ps | 45.7 ps | 30.9 ps SS, 38.8 ps FF |
| Densest 10 um square of the spine after placement | 98.0% | at most 80% | 73.7% (the foot 45.7%) | 74.5% | 74.8% (the foot 44 to 46%) |
| Top detailed route, first-pass violations and time | 16,679, 86.8 min | at most half | 8,043, 38.0 min | 8,368, 38.4 min | 7,828, 34.9 min |
| Bank port budgets, each group and bank | four overruns | met by both sides | met by both sides | met by both sides, thinly; flat -2.7 ps | met by both sides in both modes; thinnest the response's hold at u_bank0, 9.7 ps outside, and `scan_in` hold, 5.3 ps inside; flat 11.1 ps or more (`make port-budgets`) |
| SIGNOFF PASS --release on both levels, every own check | pass | pass | own clock report fails | top fails | pass (`make signoff`) |

## Status

Release 1.1 (commit 13c01cc, tag `v1.1`) is signed off: `make signoff` in a clean clone (release_004) ended with `MAKE SIGNOFF: every step passed`, and every release 1.1 target above is met. `signoff/pending` is empty.

The RTL repairs since release 1.1 (54125fc) are not yet signed off. Their layout (release_005) fails sign-off on the bank's slew, as the first item under Open says; the lock's pending list for sign-off is empty, so the miss cannot be listed there and stays in this README.

Closed:
- the interface specification, the specification, the design review table, and the reference model with its tests (48 pass);
- the two Murphi models (`make model`), which pass and catch each of the four review fixes when it is removed;
- the complete RTL at full size, frozen at commit 54125fc with the pool stage's and the ring node's repairs (release 1.1 is built from the RTL of 717a741);
- the testbench: all twelve runs pass at RTL; release 1.1's netlists passed them from random starts. Since release 1.1 it holds runs of 200 evicting fills, 200 fills below the head that end EXISTS and 200 UPDATED forks at one per two cycles (382 cycles each), FILLED tail appends at three cycles each in every bank, the pool stage's saved-entry writes on every bank, and a ring reset swept over 130 `clk` offsets of a register access and 60 of passing packets, where every packet must have two flits; each of these failed on release 1.1's RTL. Coverage on 54125fc's RTL: 99.9% of lines and 98.9% of branches of the whole block, 99.8% and 98.5% of the bank; coverage and mutants run in CI;
- the bank: scan (six chains) ordered against its tree, clock tree with the SRAMs on the register tree, routing, ECO, GDS, the hand-off views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF, SDC, GDS) and SIGNOFF PASS --release;
- the top: scan stitching of its eight chains ordered against the tree, the whole-block scan shift simulation, its tree with bank trunks, branch balancing, the port registers' own branch and the ECO's clock trim on extracted wires, buffers at every bank output, hold repair that leaves 60 ps of setup, its hand-off views, and SIGNOFF PASS --release;
- release 1.1's targets: hold cells cut to 1,217 in the top (from 3,231) and 807 in each bank (from 2,921), the spine's foot evenly filled, the top's first detailed-route pass halved (7,828 from 16,679) and its route time down to 34.9 minutes, and the bank's port budgets re-split so that both sides meet them;
- flat timing across both levels in both modes at SS and FF, and the flat clock: insertion 474.1 to 528.3 ps late derated at SS (limit 595 ps), a window of 54.2 ps (limit 100 ps);
- the clock budgets of each level (specification, section Clocking), held by the clock report;
- the frozen outlines (bank 102.33 x 136.08 um, top 268.272 x 281.34 um), which both floorplans keep.

Open and weak:
- **the repaired RTL is not signed off.** In release_005 the bank fails sign-off's electrical check: one allocator net, a BUFx10 that placement's repair gave 66 loads over a 40 um column, reads up to 0.392 ns at SS and 0.414 ns at FF at its far loads on extracted wires (limit 0.32 ns, 46 pins at SS). A stronger driver does not mend it, and a slew ECO on the routed bank stalled in its incremental route (eco_slew_trial_001). The fix at the source is the top's own, a fan-out limit of 32 at the bank's placement and a 20% slew margin at its global route: tried in a separate build of the bank (`runs/release_005.rst`, section The fix at the source), where sign-off's electrical, slack, clocks and IR checks passed, and committed at 5812bed. The top must now be built again on the new bank and the release run made;
- the bank's setup slack at SS is +2.4 ps (sign-off and flat), the thinnest figure of the release: an allocator word into its pick register; the ECO found it met and swapped nothing. Release 1.0 had +15.1 ps;
- hold at FF is met by 3.7 ps in the top (from `scan_in[30]` to a response-FIFO flop's scan input) and 5.3 ps in the bank;
- the bank's Liberty views have scalar arcs at an ideal input edge, so a level above that drives a bank input with a slow edge reads that input too kindly (design review, row C20); flat timing covers it, and a slew limit at the bank's inputs in the views would be the fix;
- the global-route SRAM balance can overshoot by a whole step on an SRAM stepped for the first time (`u_pool/g_ram[3]`, 26.2 ps after the flops' mean, inside the 20 ps offset budget at sign-off);
- the bank's SRAM clock pins land up to 9.3 ps after its latest flop, which costs the hop loop some of its slack (`make hop-loop`, not run on release_004);
- the top's tree step takes 36 minutes, most of it in trials of its delay steps;
- four mutants survive, 29 of 30 and 19 of 20 caught on each level (function checks on 338c8bb and 54125fc). Two change only which free index the allocator hands out, and one flips a spare tag bit. The fourth, in the bank's control draw, is one of two that the mutant check leaves undecided in turn from run to run: the tracker's load enable stuck high, whose extra loads nothing reads, or the pool stage's access flag held at its own value in the tail-link write. The specification leaves all of them unobservable at the ports;
- the route repair stage stays in the flow as a guard and logs when it acts (it passed through in release_004). Its pass-through copies the database with the input's date, so each later `make` call reruns it (0 s);
- the integration notes (`doc/integration.rst`) and the release reports (`doc/reports.rst`) keep release 1.0's figures except where they say otherwise; the specification's tables of budgets as delivered give release 1.1's;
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
