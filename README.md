# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. A run may stop on a target cost. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock. Release 1.3 runs the core clock at 1.25 GHz (0.8 ns), and release 1.4 adds spare cells to the base layers of both levels, so that a later fix can be made on metal and via masks alone.

![qap_tile after routing at 0.8 ns](doc/pictures/qap_tile_routed.png)

The tile of release 1.4 routed at 0.8 ns (the layouts of runs r21 and r22, which are the same): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

**Released: release 1.4** (tag `v1.4`), release 1.3 at 0.8 ns with spare cells in the base layers of both levels, signed off in its release run r22 on commit `56611ca`. The commits after `56611ca` up to the tag change only documents, run records and the committed hand-off tables, nothing that the build reads. In a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r22 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` gave SIGNOFF PASS on `qap_part` (28 passed) and `qap_tile` (29 passed) and on the ECO rehearsal's configurations `qap_part_eco` (29) and `qap_tile_eco` (30), and all 17 steps passed, the spare check with its bad case among them, in 71 min 36 s. It left `runs/signoff.csv`, recorded in run r21, unchanged. On the same build the release bars `signoff run --release` gave SIGNOFF PASS on `qap_part` (29 passed) and `qap_tile` (30 passed). `make ci` passed in a fresh clone of `56611ca` with an empty HOME (13 of 13 steps, 15 min 9 s on 4 threads beside the release run). The layouts and figures of r22 equal those of r21, and the figures below come from them.

| Target | Limit | Release 1.3 (r20) | Release 1.4 (r21, r22) |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +28.7 ps, tile +31.1 ps, flat +28.1 ps | partition +46.0 ps, tile +29.1 ps, flat +28.1 ps |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.6 ps, tile +15.3 ps, flat +12.6 ps at FF | partition +12.6 ps, tile +17.0 ps, flat +9.5 ps at FF |
| Workload time at the core clock | at most 39,800 ns | 48,163 cycles, 38,530.4 ns | 48,163 cycles, 38,530.4 ns |
| Die area | partition 6,625 to 6,700 um2, tile 48,870 to 49,400 um2 | 6,692.3 um2, 49,362 um2 | 6,692.3 um2, 49,362 um2 |
| Power on the workload (estimates) | partition 35.6 mW, tile 171 mW | 29.61 mW, 141.33 mW | 29.76 mW, 142.28 mW |
| Trial that accepts nothing | at most 56 cycles | 45 | 45 |
| Accepted swap, start to last rewritten entry | at most 184 cycles at L = 8 | 180 | 180 |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | 9 (`tests/latency/run.sh`) |
| Partition clk insertion budget | 200 ps within 25 ps | 210.0 ps (own run), 199.7 to 218.0 ps (flat) | 195.9 ps (own run), 180.6 to 200.2 ps (flat) |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 143.6 ps (own run), 138.8 to 144.4 ps (flat) | 166.2 ps (own run), 161.1 to 164.9 ps (flat) |
| clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 349.3 ps, 75.5 ps (40.5 ps of it the SRAMs clocked ahead) | 340.2 ps, 65.8 ps (40.4 ps of it the SRAMs clocked ahead) |
| ring_clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 363.6 ps, 10.6 ps | 399.4 ps, 12.3 ps |
| Hold buffers | under 10% of cell area | 2.4% partition, 4.5% top | 1.9%, 4.5% |
| SLVT share | at most 25% of cells | 10.1%, 8.7% | 7.4%, 10.3% |
| Static IR drop | 1.0% partition, 2.0% top | 0.35%, 1.13% (estimates) | 0.45%, 1.14% (estimates) |
| Spare area | 1% to 3% of each level's standard cells | none | partition 1.81% (29 clusters), top 2.69% (66 clusters) |
| Register to the nearest complete spare cluster | at most 20 um | none | partition 16.3 um, top 15.6 um |
| Mutants caught by the design's own bench (release bar) | at least 85% of all, 70% of control | partition 100%, 95%; tile 96.7%, 95% | partition 100%, 95%; tile 96.7%, 95% |
| Partition starting utilization | 54% | 53.6% | 53.6% |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | the same |
| Placed cells | about 100,000 | 100,920 standard cells in the tile | 100,418 for the function and 3,094 spares |
| Partition cells (L = 8) | about 21,000 | 15,303 at synthesis, 17,856 placed | 15,303, 17,636 placed and 493 spares |
| Top logic cells | about 16,000 | 23,403 at synthesis, 29,496 placed | 23,403, 29,874 placed and 1,122 spares |

Each cluster holds 17 RVT cells: two spare scan flip-flops, two AO22, an XOR2, an OAI21, two NAND2, two NOR2, a buffer, four inverters and its own tie-low and tie-high cells (specification, section Spare cells). A metal-only ECO changes six masks, V1 to V3 and M2 to M4, at either level.

The ECO rehearsal of `make signoff` works on copies of both routed levels. At each level it puts a spare inverter pair into a register's D net and takes a spare flip-flop's D from a register, and it routes only the six changed nets (run record r21). Each level's rehearsal gives SIGNOFF PASS with its frozen table: base layers, placement, clock tree, pins and outline as they were, no change from V4 up, and `nets_rerouted=6`. The streams differ from the base on V1, M2, V2, M3, V3 and M4 alone. The stage takes 2.4 s on the partition and 3.7 s on the tile, and each link meets hold at FF with +34.9 ps and +49.8 ps. Flat timing and the clock check pass on the rehearsal's netlists with the changed partition in all four places, and so does the scan shift test (run record r22).

The release notes (`doc/release.rst`, section Release 1.4) give what changed from 1.3, the release run and the figures beside 1.3's. The records are r21 (the base with spares, its figures against r20, and the rehearsal) and r22 (release) in `runs/`, with the spare-cell plan in the specification and its review in `doc/design_review.rst` (rows W1 to W15).

Nothing is pending and no target is missed. These items are weak or not analysed:

- The reach has 3.7 um of margin in the partition and 4.4 um at the top against the 20 um bar. The spares are fixed in place once legalized, but no build since has placed the design again after the tree, so a re-placement that moves registers far would show only in the spare check, which fails then (design review, row W8).
- There is no `ring_clk` spare, so a fix that needs new state in the ring domain waits for a new base.
- The top's spares in the channels join chains whose other flip-flops stand in the logic band: the 196 scan links that touch a spare carry 150 buffers and inverters (design review, row W14).
- The tile's rehearsal sign-off takes the base partition's views, since the partition's rehearsal changes nothing at its ports. Flat timing runs on both rehearsal netlists with the changed partition in all four places. A real partition ECO brings new partition views and a new tile sign-off with it.
- A net that an ECO draws again must lie on M4 or below in the base. 6.4% of the partition's register D nets and 15.8% of the top's reach M5 or above, and a fix on such a net keeps its old wire or adds masks.
- The sign-off times an output budget from a reference register near the mean clock arrival, at that register's late arrival for setup and its early one for hold, which gave each partition output 18.1 ps more than counting from the mean in release 1.3 (run record r18). That analysis was not repeated on the layouts of 1.4.
- Placed at SS before setup repair, the top failed 16 endpoints of the broadcast's DATA beat in release 1.3, which the flow's repair closed (run record r19). The trace was not repeated on 1.4.
- Clocking the SRAMs ahead of their inputs widens the clk skew across both levels to 65.8 ps of the 100 ps limit, leaving 34.2 ps to chip integration (integration notes, section SRAM clocks).
- At a release only the design's own bench counts. Partition mutant 96 (`finalize_site` set in reset) survives there and is caught by the extra bench `part_ports_tb`. The tile's survivors 21 and 98 are argued from the RTL in `tb/mutants.rst`. The second draws are settled there as for release 1.3.
- The partition unit bench `part_tb` sends a SITES right after a TRIAL only when the first anneal's last trial is rejected, which one of its three seeds shows. It still reads signals inside the partition.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- One extraction of the assembled tile moved no verdict on the layouts of r16, with setup at SS 2.5 ps lower than flat timing's joined extractions. It was not repeated on 1.4. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The sign-off's own RTL comparison leaves 88 product bits in the partition and 14 in the top resting on random cycles. The equivalence proofs of both routed netlists in `make signoff` cover them.

Releases 1.3 (tag `v1.3`, layouts of `7e3b795`), 1.2 (`b9be891`, `v1.2`), 1.1 (`14a6b62`, `v1.1`) and 1.0 (`72cfb85`, `v1.0`) rebuild from their commits as the release notes say, each with the limits committed there. At an old release the lock check fails where the locked limits have changed since.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, the derived sizes and budgets, and the spare-cell plan.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan, spare cells and open items for chip integration.
- `doc/release.rst`: what releases 1.4, 1.3, 1.2, 1.1 and 1.0 contain, and how each rebuilds from its commit.
- `doc/handoff/`: the budget, clock-latency and spare-cell tables and a flat timing excerpt of release 1.4 (run r22), and `doc/handoff_manifest.txt` lists its package, generated by `make handoff` and copied by `make handoff-doc`. Those of earlier releases stay at their tags.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the ring and reset runs of the bench again at release 1.2's 1.0 ns clock, the partition unit benches (`tests/unit/part/run.sh`) at 0.8 ns, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, the floorplan checks with their bad cases, and the spare check on the placed partition with its bad case. It took 15 min 9 s on 4 threads on `56611ca`, beside the release run, and 11 min 13 s on 8 threads on `451d139`, the release commit but for this sentence. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator, at the design's clock or `PERIOD_NS`), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml` (about 26). `make signoff` builds both levels from a clean checkout with the hand-off package, runs the command on each, the partition first, then the project's own checks, and then the ECO rehearsal with its two sign-off runs, scan shift test and flat timing (72 minutes on 8 threads in run r22). `make eco` runs the rehearsal alone, `make eco-wiring` compares its wiring and its streams with the base's, and `python3 scripts/check_spares.py` counts a level's spares and measures their reach (its command line is in `signoff.mk`). `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats flat timing on one extraction of the assembled tile and compares the two endpoint by endpoint. `scripts/write_data_buffers.tcl` and `scripts/port_buffers.tcl` count the buffers on the SRAMs' write data and after a partition's inputs, and `make place-LEVEL` writes the failing placed endpoints by class to `build/LEVEL/placed_classes.rpt`. Run times vary with the machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
