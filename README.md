# Whitefish-VBC

Whitefish-VBC is the snapshot-aware extent-map cache of a storage DPU. It maps a volume, a 4 KiB-block extent and a snapshot generation to a 36-bit physical block number. Requests arrive on a 112-bit valid/ready port and responses leave on a 72-bit port, out of order by tag. Four hardened bank partitions (`wfvbc_bank`, each with four 128x64 tag SRAMs and four 256x64 version-pool SRAMs) sit around a top spine (`wfvbc`) that hashes requests to the banks, merges their responses, carries a neighbour's 576-bit write-data bus through two flop stages and holds the block's node on the 16-bit register ring. The target is ASAP7 at 900 MHz.

![Placed bank partition](doc/images/wfvbc_bank_place.png)

## Targets and results

Every figure comes from the RTL of commit 717a741 (unchanged since), through the run named in its row; the bank's back-end figures are from the scripts of commit 1bcd01b. The runs are described in `runs/`; bench figures are from the sign-off command with the bench of commit 72c0465.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Main clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.111 ns | bank after its clock tree and global route: -0.6 ps (2 endpoints); top placed: met, +139 ps (ideal clocks) | bank_002, top_001 |
| Hold at FF, 8 ps uncertainty | 0 ps slack | bank after global route: +5.8 ps at FF, +15.9 ps at SS; top not yet measured | bank_002 |
| Ring clock 100 MHz, scan shift 100 MHz | 10 ns | top placed: ring ports +5.7 ns, crossings +526 ps against their bound | top_001 |
| Port budgets (request 500 ps, response 445 ps, bus 555 ps, ring 4 ns) | as listed | constrained and met at the placed top; early sign-off passes both levels | top_001 |
| Insertion delay at every flop and SRAM clock pin | at most 595 ps | bank alone: 261 to 316 ps late derated at SS from its clk pin; flat not yet measured | bank_002 |
| Skew across both levels | at most 100 ps | bank alone: flop window 49.7 ps, SRAM pins 23 ps early to 32 ps late; flat not yet measured | bank_002 |
| Hold buffers | under 10% of cell area | bank: 2,842 buffers, 5.9% of cell area; top not yet repaired | bank_002 |
| SLVT share | at most 32% of cells | bank 28.6%, top 19.8% (placed) | bank_001b, top_001 |
| Partition utilization at start | 53% | 53.0% | bank_001b |
| Plain channels between partitions | at most 10 um | 5.04 um | top_001 |
| Static IR drop per rail (bank 1.0%, top 2.0%) | 3% in total | not yet run | |
| Accepts per 1,000 cycles (workload run) | at least 990 | 1,000 | bench, `workload` |
| Head-hit latency | at most 10 cycles | 9 cycles | bench, `latency` |
| Mutants caught (top draw, bank draw) | 85% of 30, 70% of 20 | 29/30 and 19/20 at both levels | bench |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.5% branches | bench |
| Placed cells (planned 113,000) | estimate | bank 21,095 each, top 20,609 of which 5,282 are scan ties, before the clock tree | bank_001b, top_001 |

## Status

The design is not signed off. No level has been routed to GDS yet, so no full sign-off run exists.

Closed:
- the interface specification, the specification, the design review table, and the reference model with its tests (48 pass);
- the two Murphi models (`make model`), which pass and catch each of the four review fixes when it is removed;
- the complete RTL at full size, with `IN_FLIGHT` set to 12 from the first synthesis;
- the testbench: all twelve runs pass through the sign-off command in about 20 s, and mutants run in CI;
- both levels synthesized and placed at 1.111 ns with setup met at SS, and the early sign-off of both levels passing in CI.

Open:
- the bank is stitched into six chains, has its clock tree and hold repair, and is globally routed with no overflow, 0.6 ps short of setup at SS (bank_002). Detailed routing stops on 13 pins of the east SRAM column (DRT-0255), whose pins lie 20 nm off the M3 and M5 tracks, so the east column must be placed on track before the grid is built (bank_003). GDS and the hand-off views follow. The top has no scan chains, clock tree or routing yet;
- the full sign-off runs of both levels and modes, flat timing, the flat clock report and static IR drop;
- `signoff/pending` lists the measured misses of the project's own checks;
- four mutants survive. Two change only which free index the allocator hands out, one flips a spare tag bit, and one adds pool reads that no output uses. The specification leaves all four unobservable at the ports;
- RTL freeze is not declared.

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the reference model's tests, the sign-off command's lock, design, bench and mutant checks on both levels, the bank flow through placement with its floorplan check and early sign-off, and the top's synthesis with its early sign-off.

| Target | What it does |
|---|---|
| `make LEVEL=wfvbc_bank place` | bank synthesis, floorplan, grid, scan swap, placement and scan stitching |
| `make LEVEL=wfvbc_bank grt`, `route`, `gds`, `views` | bank clock tree, repair and global route (run); detailed route, antenna, fill, GDS and hand-off views (scripted, not yet run to the end) |
| `make LEVEL=wfvbc place` | bank views, then top synthesis through placement |
| `make model` | the two Murphi models (outside CI, about 4 minutes) |
| `make own-checks` | flat timing, clock report, design figures, four-state simulation |
| `make check-floorplan` | floorplan and scan targets of a placed level |

Outputs go to `build/`, which should be a link to a cache folder. Every result is rebuilt from the committed files.

Tools that the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Debian's `rumur` for `make model`.

## Documents

- `doc/interface.rst`: ports, request and response words, function, ordering, ring protocol, registers and resets.
- `doc/specification.rst`: units, pipeline, budgets, clocking, floorplan and power.
- `doc/design_review.rst`: the review findings with their tests and runs.
- `doc/integration.rst`: notes for chip integration.
- `runs/runs.rst`: the table of runs, with a record of each.
