# Whitefish-VBC

Whitefish-VBC is the snapshot-aware extent-map cache of a storage DPU. It maps a volume, a 4 KiB-block extent and a snapshot generation to a 36-bit physical block number. Requests arrive on a 112-bit valid/ready port and responses leave on a 72-bit port, out of order by tag. Four hardened bank partitions (`wfvbc_bank`, each with four 128x64 tag SRAMs and four 256x64 version-pool SRAMs) sit around a top spine (`wfvbc`) that hashes requests to the banks, merges their responses, carries a neighbour's 576-bit write-data bus through two flop stages and holds the block's node on the 16-bit register ring. The target is ASAP7 at 900 MHz.

![Routed bank partition, run release_001](doc/images/wfvbc_bank_route.png)

![Routed top, run release_001 (the same picture as closure_001's)](doc/images/wfvbc_route.png)

![Routed top, run release_002 (commit 8ddab7e, not a release)](doc/images/wfvbc_route_release_002.png)

## Release 1.0 and the work towards 1.1

Release 1.0 is commit **22a15b0** (tag `v1.0`) and stays the signed-off release. Run release_001 is `make signoff` in a clean clone of that commit: it built both levels to GDS and views, ran `signoff run --release` on each level and the project's own checks, and ended with `MAKE SIGNOFF: every step passed` (`runs/release_001.rst`). To build it:

```sh
git checkout 22a15b0
ln -s /var/cache/SOME_EMPTY_FOLDER build   # about 6.5 GB of outputs
make signoff                               # about 3.5 hours on 15 cores, 8 threads a flow step
```

The hand-off views are then in `build/wfvbc/views` and `build/wfvbc_bank/views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC for each mode), the sign-off reports in `build/signoff/LEVEL`, and the own checks in `build/own_checks`. `doc/integration.rst` lists each view with how it was checked.

Release 1.1 is to take back the area that release 1.0's hold repair spent, at its cause. Since 22a15b0 the flow has changed as follows:
- a stage after the tree (`flow/common/scan_order.tcl`) puts every chain of both levels in an order that keeps each leaf's flops together and steps from later to earlier clocks, with the chain's ends at its ports (scan_trial_001);
- the top's tree gives pass-through stage 1 a branch of its own, aimed 35 ps ahead of the top's flops, stands its register root beside the clock port and splits any leaf far slower than its siblings (tree_trial_001);
- the top's global placement fills the foot band evenly;
- the bank's port budgets are split again so that both sides meet them (specification, section Partition port budgets);
- the global-route stage judges every SRAM clock in every round of its balance;
- `make views-check` reads each level's LEF and Liberty against its netlist and runs in `make signoff` on both levels; `make signoff-record` writes the sign-off record in runs of its own;
- the top's ECO stage trims its clock on the extracted wires (`flow/wfvbc/eco_clock.tcl`): threshold-voltage swaps of the register chain's and the port registers' delay steps bring the top flops' middle to the banks' middle and keep the port registers at or above their budget of 440 ps nominal, which the clock report now judges on its own (56790a1);
- the ECO's setup repair skips `repair_timing`'s last-gasp phase, which had resized a buffer on the routed bank, and stops on any change of size (7b76f08);
- the tree's repair and the global-route stage read the SDC only once the wires are estimated, since the SDC takes the register nearest the mean clock arrival as the inputs' reference when it is read (aa10e9b; tried on the top in sdc_trial_001, where hold passes sign-off and slew does not).

Run release_002 built commit 8ddab7e from a clean clone (`runs/release_002.rst`). Both levels say SIGNOFF PASS on it, and it meets the hold-cell, foot and route targets of release 1.1, but it is no release: its own clock report failed two of the project's clock budgets, and `make signoff` did not end with every step passing. `runs/signoff.csv` holds release_002's figures.

Run release_003 built commit 56790a1 from a clean clone, brought to 7b76f08 after the bank's ECO stopped on a resized buffer (`runs/release_003.rst`). The clock report passes on it (both budgets that release_002 missed are met), and the bank says SIGNOFF PASS, but the top fails sign-off: hold by 11.5 ps at SS on 135 endpoints and by 6.5 ps at FF on two, and 15 pins over the slew limit. The top's inputs were repaired against a reference register that the SDC had picked on arrivals without wires; the stages now read the SDC after the wires are estimated, and a top trial with that change (sdc_trial_001) passes sign-off's slack and clocks checks and fails its slew check on 66 pins.

## Targets and results

The figures come from run release_001 (commit 22a15b0).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.111 ns | bank +15.1 ps (sign-off); top +68.8 ps (sign-off); flat across both levels +15.1 ps | release_001 |
| Hold at every corner, 8 ps uncertainty | 0 ps slack | bank +4.2 ps at FF, +11.1 ps at SS (sign-off); top +0.5 ps at FF, +10.7 ps at SS (sign-off); flat +0.5 ps at FF, +10.7 ps at SS | release_001 |
| Ring clock 100 MHz, scan shift 100 MHz | 10 ns | bank shift +7.7 ns setup, +4.2 ps hold; top shift setup +5.6 ns, shift hold +0.5 ps at FF | release_001 |
| Port budgets (request 500 ps, response 445 ps, bus 555 ps, ring 4 ns) | as listed | sign-off sdc and constrained checks pass on both levels | release_001 |
| Insertion delay at every flop and SRAM clock pin | at most 595 ps | flat 476.9 to 538.3 ps late derated at SS; each level within its budget (specification, section Clocking) | release_001 |
| Skew across both levels | at most 100 ps | flat 61.4 ps; top port skew 25.8 ps at SS and 28.3 ps at FF against 55.6 ps (sign-off) | release_001 |
| Hold buffers | under 10% of cell area | bank 2,921 cells, 6.08%; top 3,231 cells, 8.85% | release_001 |
| SLVT share | at most 32% of cells | bank 27.2%; top 19.0%; whole block 25.8% | release_001 |
| Partition utilization at start | 53% | 53.0% | release_001 |
| Plain channels between partitions | at most 10 um | 5.04 um | release_001 |
| Static IR drop per rail (bank 1.0%, top 2.0%) | 3% in total | bank 0.49% (3.4 mV); top 1.78% (12.5 mV), with each bank's own power (sign-off) | release_001 |
| Accepts per 1,000 cycles (workload run) | at least 990 | 1,000 | release_001, bench `workload` |
| Head-hit latency | at most 10 cycles | 9 cycles | release_001, bench `latency` |
| Mutants caught (top draw, bank draw) | 85% of 30, 70% of 20 | 29/30 and 19/20 on both levels | release_001 |
| RTL coverage | 90% lines and branches | 99.8% lines, 97.9% branches (bank sign-off run) | bank_004 |
| Placed cells (planned 113,000) | estimate | bank 24,903 each; top 20,343; whole block 119,955 | release_001 |

Release 1.1's targets against runs release_002 (commit 8ddab7e) and release_003 (commit 7b76f08), neither a release (`runs/release_002.rst`, `runs/release_003.rst`):

| Figure | Release 1.0 (release_001) | Release 1.1 target | release_002 | release_003 |
|---|---|---|---|---|
| Top hold cells | 3,231, 8.85% | at most 1,615 | 1,210, 3.49% | 678, 1.99% (hold fails) |
| Bank hold cells | 2,921, 6.08% | at most 1,460 | 813, 1.77% | 813, 1.77% |
| Hold at FF, bank / top (sign-off) | +4.2 / +0.5 ps | at least 0 | +4.8 / +3.7 ps | +4.5 / -6.5 ps |
| Setup at SS, bank / top (sign-off) | +15.1 / +68.8 ps | at least 0 | +5.5 / +85.6 ps | +7.2 / +37.9 ps |
| Flat insertion, late derated at SS | 476.9 to 538.3 ps | at most 595 ps | 445.1 to 523.8 ps | 462.9 to 533.6 ps |
| Window across both levels | 61.4 ps | at most 100 ps | 78.7 ps | 70.7 ps |
| Top port skew (sign-off) | 25.8 ps SS, 28.3 ps FF | within 55.6 ps | 36.9 ps | 45.7 ps |
| Densest 10 um square of the spine after placement | 98.0% | at most 80% | 73.7% (the foot 45.7%) | 74.5% |
| Top detailed route, first-pass violations and time | 16,679, 86.8 min | at most half | 8,043, 38.0 min | 8,368, 38.4 min |
| Bank port budgets, each group and bank | four overruns | met by both sides | met by both sides in both modes; thinnest `scan_in` setup, 11.9 ps inside and 12.9 ps outside (`make port-budgets`) | met by both sides, thinly: `scan_in` setup 0.8 ps outside at u_bank2, flat -2.7 ps |
| SIGNOFF PASS --release on both levels, every own check | pass | pass | SIGNOFF PASS --release on both levels (after a record run); the clock report fails two own budgets | bank SIGNOFF PASS (record run); top SIGNOFF FAIL (hold, slew); flat timing fails (hold, and setup -2.7 ps on `scan_in[15]`); clock report, design figures, four-state pass |

## Status

Release 1.0 (commit 22a15b0) is signed off. One `make signoff` from a clean clone of it (release_001) gave SIGNOFF PASS under `signoff run --release` on the bank and on the top, every own check passed (flat timing, clock report, design figures, four-state simulation), the whole-block scan shift passed, and `signoff/pending` is empty. The same figures came from closure_001 at ee4cb31.

Closed:
- the interface specification, the specification, the design review table, and the reference model with its tests (48 pass);
- the two Murphi models (`make model`), which pass and catch each of the four review fixes when it is removed;
- the complete RTL at full size, frozen at commit 717a741;
- the testbench: all runs pass at RTL and, from random starts, on the bank's synthesized and final netlists; coverage and mutants run in CI;
- the bank: scan (six chains), clock tree with the SRAMs on the register tree, routing, ECO, GDS, the hand-off views (LEF, Liberty at SS, TT and FF each from a session of its own, netlist, SPEF, SDC, GDS) and SIGNOFF PASS, rebuilt byte for byte from a clean clone;
- the top: scan stitching of its eight chains, the whole-block scan shift simulation, its tree with bank trunks, branch balancing and its buffers fixed in place after the tree, buffers at every bank output, hold repair that leaves 60 ps of setup, an ECO that swaps threshold voltages, its hand-off views, and SIGNOFF PASS;
- flat timing across both levels in both modes at SS and FF, and the flat clock: insertion 476.9 to 538.3 ps late derated at SS (limit 595 ps), a window of 61.4 ps (limit 100 ps);
- the clock budgets of each level, set in the specification (section Clocking) around what the levels deliver and held by the clock report;
- the hand-off: the views of both levels with SPEF at each corner, the per-partition budgets beside what each level delivered (specification, section Partition budgets as delivered), the clock report with every sink's arrival and a summary by sink group, flat timing with the worst paths inside a bank, across the boundary and in the top (`doc/reports.rst`), and the integration notes, all from release_001;
- the frozen outlines (bank 102.33 x 136.08 um, top 268.272 x 281.34 um), which both floorplans now keep;
- the cause of top_004's leftover route shorts (a signal on M7 over u_bank0's edge with vias onto the bank's M6 blockage), removed by an M7 routing blockage over every bank: the top's detailed route now ends with no violation by itself (95.5 minutes).

Open:
- release 1.1 is not signed off. Run release_003 (commit 7b76f08, `runs/release_003.rst`) meets every clock budget of the project (top flops 469.4 to 506.3 ps, port registers 440.8 to 447.2 ps nominal; flat 462.9 to 533.6 ps, window 70.7 ps) and the bank says SIGNOFF PASS, but the top fails sign-off on hold (-11.5 ps at SS on 135 endpoints, -6.5 ps at FF on two; inputs timed from the reference register into pass-through stage 1 and the response FIFOs' scan inputs) and on slew (15 pins up to 0.334 ns against 0.32 ns, on nets of the response FIFOs such as the one that `gen_fifo[3].u_fifo/place4954`, a BUFx5 that placement added, drives; the ECO swapped no cell there, and the cause is not yet analysed). The global-route stage's hold repair reached its 8 ps margin and its closing steps left 310 endpoints failing; the stages read the SDC before estimating wires, so the SDC picked the inputs' reference register on arrivals without wires, and a fresh session of the tree's repaired database, with wires, reads 11.8 ps short of hold at SS. The read now comes after the estimate (aa10e9b). In sdc_trial_001, the top rebuilt with it from its tree's repair on release_003's bank, sign-off's slack check passes (hold +4.7 ps, setup +72.1 ps at SS) and its clocks check passes, but 66 pins exceed the 0.32 ns slew limit (worst 0.370 ns), since the flow repairs slew to the library's limit on estimated wires with no margin (`runs/sdc_trial_001.rst`). Still to do: a slew margin in the global-route stage's repair and a slew check in the ECO, then a clean-clone build, `make signoff-record`, and a clean-clone `make signoff`;
- of the top's 1,210 hold cells in release_002, 576 are one a bit on `dma_wd_in` into stage 1 (121 in release_003, where stage 1 came 50 ps ahead of the top's middle at the tree and hold fails) (now clocked at its reference, which still leaves about 40 ps of derate, uncertainty and library hold to cover) and 386 on shift paths between response-FIFO flops, whose gated and ungated leaves lie 37 ps apart on average (`make hold-classes`);
- the bank's setup slack fell from +15.1 to +5.5 ps in release_002 (an SRAM read of `u_pool/g_ram[1]` into a pool-queue clock gate) and is +7.2 ps in release_003 after 29 threshold-voltage swaps; the global-route SRAM balance can overshoot by a whole step on an SRAM stepped for the first time (`u_pool/g_ram[3]`, 26.2 ps after the flops' mean in release_003, inside the 20 ps offset budget at sign-off);
- the top's tree step now takes 33 minutes, most of it in trials of its delay steps;
- the bank's SRAM clock pins land up to 15 ps after its latest flop, which costs the hop loop about 42 ps (39.0 ps of slack left at SS, `make hop-loop`); the delay steps at the SRAM pins are about 40 ps;
- four mutants survive. Two change only which free index the allocator hands out, one flips a spare tag bit, and one adds pool reads that no output uses. The specification leaves all four unobservable at the ports;
- the route repair stage stays in the flow as a guard and logs when it acts (it passed through in closure_001 and release_001). Its pass-through copies the database with the input's date, so each later `make` call reruns it (0 s);
- in release 1.0 the top's hold at FF is met by 0.5 ps, and the top's own flops start 2.7 ps inside their budget (454.7 ps against 452 ps);
- `runs/signoff.csv` holds release_002's figures (recorded in runs of their own), so a `make signoff` of release 1.0's commit compares with the record that it carries, and a later layout must be recorded before its release run;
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
