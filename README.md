# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. A run may stop on a target cost. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock. Release 1.3 runs the core clock at 1.25 GHz (0.8 ns), release 1.4 adds spare cells to the base layers of both levels, so that a later fix can be made on metal and via masks alone, and release 1.5 uses them: a metal-only ECO on the routed top adds the status bit `FROZEN`, which shows that a temperature level ended without an accepted trial.

![qap_tile after routing at 0.8 ns](doc/pictures/qap_tile_routed.png)

The tile routed at 0.8 ns (release 1.4, runs r21 and r22; release 1.5 differs from it only in the wires around two spare clusters of the top): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7. The ECO's own picture is `doc/pictures/qap_tile_frozen_eco.png`, the streams' difference on M2 (blue), M3 (green) and M4 (red) around the two clusters.

## Status

**Released: release 1.5** (tag `v1.5`), release 1.4 with the status bit `FROZEN` added to the routed top by a metal-only ECO on its spare cells, signed off in its release run r24 on commit `eb7c743`. The commits after `eb7c743` up to the tag change only documents, run records and the committed hand-off tables, nothing that the build reads. The partition is release 1.4's, and the top changes on V1, M2, V2, M3, V3 and M4 alone. In a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r24 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` first found the rebuilt base equal to release 1.4's hand-off manifest, then gave SIGNOFF PASS on `qap_part` and `qap_tile` (the 1.4 base), on the rehearsal's `qap_part_eco` and `qap_tile_eco`, and on the ECO's `qap_tile_frozen`, and all 27 steps passed in 2 h 6 min, beside CI. It left `runs/signoff.csv`, recorded in run r23, unchanged. On the same build the release bars `signoff run --release` gave SIGNOFF PASS on `qap_part` (29 passed) and on `qap_tile_frozen`, the released top (31 passed). `make ci` passed in a fresh clone of `eb7c743` with an empty HOME (14 of 14 steps, 31 min 48 s on 4 threads beside the release run). The figures below come from runs r21 and r22 for release 1.4, and from r23 and r24 for the ECO's top.

| Target | Limit | Release 1.4 (r21, r22) | Release 1.5 (r23, r24) |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +46.0 ps, tile +29.1 ps, flat +28.1 ps | partition +46.0 ps, tile +29.0 ps, flat +28.3 ps |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.6 ps, tile +17.0 ps, flat +9.5 ps at FF | partition +12.6 ps, tile +16.9 ps, flat +8.7 ps at FF |
| Workload time at the core clock | at most 39,800 ns | 48,163 cycles, 38,530.4 ns | 48,163 cycles, 38,530.4 ns |
| Die area | partition 6,625 to 6,700 um2, tile 48,870 to 49,400 um2 | 6,692.3 um2, 49,362 um2 | 6,692.3 um2, 49,362 um2 |
| Power on the workload (estimates) | partition 35.6 mW, tile 171 mW | 29.76 mW, 142.28 mW | 29.76 mW, 142.28 mW |
| Trial that accepts nothing | at most 56 cycles | 45 | 45 |
| Accepted swap, start to last rewritten entry | at most 184 cycles at L = 8 | 180 | 180 |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 (`tests/latency/run.sh`) | 9 (on the patched RTL) |
| Partition clk insertion budget | 200 ps within 25 ps | 195.9 ps (own run), 180.6 to 200.2 ps (flat) | the same |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 166.2 ps (own run), 161.1 to 164.9 ps (flat) | the same |
| clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 340.2 ps, 65.8 ps (40.4 ps of it the SRAMs clocked ahead) | 340.2 ps, 65.9 ps |
| ring_clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 399.4 ps, 12.3 ps | 399.4 ps, 12.3 ps |
| Hold buffers | under 10% of cell area | 1.9%, 4.5% | 1.9%, 4.5% |
| SLVT share | at most 25% of cells | 7.4%, 10.3% | 7.4%, 10.3% |
| Static IR drop | 1.0% partition, 2.0% top | 0.45%, 1.14% (estimates) | 0.45%, 1.14% (estimates) |
| Spare area | 1% to 3% of each level's standard cells | partition 1.81% (29 clusters), top 2.69% (66 clusters) | the same, 14 of the top's spares used |
| Register to the nearest complete spare cluster | at most 20 um | partition 16.3 um, top 15.6 um | partition 16.3 um; top 26.8 um to the 64 complete clusters left after the ECO, 225 registers beyond 20 um (the bar holds for the base) |
| Mutants caught by the design's own bench (release bar) | at least 85% of all, 70% of control | partition 100%, 95%; tile 96.7%, 95% | partition 100%, 95%; tile (patched RTL) 96.7%, 95% |
| Partition starting utilization | 54% | 53.6% | 53.6% |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | the same |
| Placed cells | about 100,000 | 100,418 for the function and 3,094 spares | the same cells |
| Partition cells (L = 8) | about 21,000 | 15,303, 17,636 placed and 493 spares | the same |
| Top logic cells | about 16,000 | 23,403, 29,874 placed and 1,122 spares | the same cells; the patched RTL synthesizes to 23,147 for the proofs |

Each cluster holds 17 RVT cells: two spare scan flip-flops, two AO22, an XOR2, an OAI21, two NAND2, two NOR2, a buffer, four inverters and its own tie-low and tie-high cells (specification, section Spare cells). A metal-only ECO changes six masks, V1 to V3 and M2 to M4, at either level.

The ECO rehearsal of `make signoff` works on copies of both routed levels. At each level it puts a spare inverter pair into a register's D net and takes a spare flip-flop's D from a register, and it routes only the six changed nets (run record r21). Each level's rehearsal gives SIGNOFF PASS with its frozen table: base layers, placement, clock tree, pins and outline as they were, no change from V4 up, and `nets_rerouted=6`. The streams differ from the base on V1, M2, V2, M3, V3 and M4 alone. The stage takes 2.4 s on the partition and 3.7 s on the tile, and each link meets hold at FF with +34.9 ps and +49.8 ps. Flat timing and the clock check pass on the rehearsal's netlists with the changed partition in all four places, and so does the scan shift test (run record r22).

Release 1.5's ECO (`eco/frozen.eco`, applied by `eco/frozen.tcl` to the routed top that `make` rebuilds from the locked files of release 1.4) uses 12 cells of spare cluster 21 and 2 of cluster 25. Two spare flip-flops hold the new bit and the level's no-accept flag, and their inputs are registered stand-ins for START and the level start, so the bit is set one cycle after the last decision of a frozen level (specification, sections Frozen anneal and Frozen status bit). The RTL and bench changes are patches in `eco/` that `make` applies to a copy. The ECO routes only its 28 nets, on M2 to M4, while the wires of every neighbouring net are held, and its sign-off configuration `qap_tile_frozen` holds the frozen table with no cell added, removed, moved or resized and `nets_rerouted=28`. The project's equivalence proof of the routed ECO netlist against the patched RTL, flat timing with the 1.4 partition in all four places, the scan shift test, the four-state reset test with `FROZEN` and the latency test on the patched RTL pass, and the streams differ from the base's on the six masks alone (run records r23 and r24).

The release notes (`doc/release.rst`, section Release 1.5) give what changed from 1.4, the masks that changed, the release run and the figures beside 1.4's. The records are r23 (the ECO and its figures against the base) and r24 (release) in `runs/`, with the ECO's plan in the specification and its review in `doc/design_review.rst` (rows X1 to X11).

Nothing is pending and no target of the base is missed. These items are weak or not analysed:

- After the ECO, 225 of the top's registers are more than 20 um from a complete spare cluster, 26.8 um at most (specification, section Spares left). The 20 um bar holds for the base, which placed the spares, and a later ECO near the register bank, the ring station's core side, the cooling unit or the run controller reaches further.
- No mutant of the sign-off's draws fell in the ECO's new logic. The bench's own targeted mutants of it were caught, but for three that no port shows (run record r23).
- The ECO's equivalence proof runs with registers free, as for release 1.4, so the value of `FROZEN` after reset rests on the four-state reset test. The latency bench reads RTL signals and runs on the patched RTL, not on the ECO's netlist.
- The reach of the base has 3.7 um of margin in the partition and 4.4 um at the top against the 20 um bar. The spares are fixed in place once legalized, but no build since has placed the design again after the tree, so a re-placement that moves registers far would show only in the spare check, which fails then (design review, row W8).
- There is no `ring_clk` spare, so a fix that needs new state in the ring domain waits for a new base.
- The top's spares in the channels join chains whose other flip-flops stand in the logic band: the 196 scan links that touch a spare carry 150 buffers and inverters (design review, row W14).
- The tile's rehearsal sign-off takes the base partition's views, since the partition's rehearsal changes nothing at its ports. Flat timing runs on both rehearsal netlists with the changed partition in all four places. A real partition ECO brings new partition views and a new tile sign-off with it.
- A net that an ECO draws again must lie on M4 or below in the base. 6.4% of the partition's register D nets and 15.8% of the top's reach M5 or above, and a fix on such a net keeps its old wire or adds masks.
- The sign-off times an output budget from a reference register near the mean clock arrival, at that register's late arrival for setup and its early one for hold, which gave each partition output 18.1 ps more than counting from the mean in release 1.3 (run record r18). That analysis was not repeated on the layouts of 1.4 or 1.5.
- Placed at SS before setup repair, the top failed 16 endpoints of the broadcast's DATA beat in release 1.3, which the flow's repair closed (run record r19). The trace was not repeated on 1.4 or 1.5.
- Clocking the SRAMs ahead of their inputs widens the clk skew across both levels to 65.9 ps of the 100 ps limit, leaving 34.1 ps to chip integration (integration notes, section SRAM clocks).
- At a release only the design's own bench counts. Partition mutant 96 (`finalize_site` set in reset) survives there and is caught by the extra bench `part_ports_tb`. The tile's survivors 21 and 98 are argued from the RTL in `tb/mutants.rst`. The second draws are settled there as for release 1.3.
- The partition unit bench `part_tb` sends a SITES right after a TRIAL only when the first anneal's last trial is rejected, which one of its three seeds shows. It still reads signals inside the partition.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- One extraction of the assembled tile moved no verdict on the layouts of r16, with setup at SS 2.5 ps lower than flat timing's joined extractions. It was not repeated on 1.4 or 1.5. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The sign-off's own RTL comparison leaves 88 product bits in the partition and 14 in the top resting on random cycles. The equivalence proofs of both routed netlists in `make signoff` cover them.

Releases 1.4 (tag `v1.4`, commit `a1e9524`, layouts of `56611ca`), 1.3 (tag `v1.3`, layouts of `7e3b795`), 1.2 (`b9be891`, `v1.2`), 1.1 (`14a6b62`, `v1.1`) and 1.0 (`72cfb85`, `v1.0`) rebuild from their commits as the release notes say, each with the limits committed there. At an old release the lock check fails where the locked limits have changed since.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, the derived sizes and budgets, the spare-cell plan and the plan of release 1.5's ECO.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan, spare cells and open items for chip integration.
- `doc/release.rst`: what releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 contain, and how each rebuilds from its commit.
- `doc/handoff/`: the budget, clock-latency and spare-cell tables and a flat timing excerpt of release 1.5 (run r24, the ECO's top with the 1.4 partition), and `doc/handoff_manifest.txt` lists its package and the views that differ from release 1.4's, generated by `make handoff` and copied by `make handoff-doc`. Those of earlier releases stay at their tags, and `eco/release_1.4.manifest` keeps release 1.4's manifest for the base check.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the ring and reset runs of the bench again at release 1.2's 1.0 ns clock, the partition unit benches (`tests/unit/part/run.sh`) at 0.8 ns, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, the floorplan checks with their bad cases, the spare check on the placed partition with its bad case, and the ECO's function: its patches applied to a copy, the model's tests there, and the lock, design, bench, coverage and mutant checks of `qap_tile_frozen`. It took 31 min 48 s on 4 threads on `eb7c743`, beside the release run. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator, at the design's clock or `PERIOD_NS`), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml` (about 26). `make signoff` builds both levels from a clean checkout, compares the base with release 1.4's manifest (`make base-check`, which names the 8 threads of that release's run and fails at another count), runs the command on each level, the partition first, then the project's own checks, the ECO rehearsal with its two sign-off runs, scan shift test and flat timing, and the release 1.5 ECO with its sign-off run and checks, and builds the hand-off package last (2 h 6 min on 8 threads in run r24, beside CI). `make frozen-qap_tile` builds the ECO's top, `make frozen-wiring` compares its wiring and streams with the base's, `make equivalence-frozen`, `flat-timing-frozen`, `scan-frozen`, `reset-frozen`, `latency-frozen` and `spares-frozen` run its checks, `make frozen-taps` gives the load and slack of each net it taps, and `make frozen-bench` runs the patched bench. `make eco` runs the rehearsal alone, `make eco-wiring` compares its wiring and its streams with the base's, and `python3 scripts/check_spares.py` counts a level's spares and measures their reach (its command line is in `signoff.mk`). `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats flat timing on one extraction of the assembled tile and compares the two endpoint by endpoint. `scripts/write_data_buffers.tcl` and `scripts/port_buffers.tcl` count the buffers on the SRAMs' write data and after a partition's inputs, and `make place-LEVEL` writes the failing placed endpoints by class to `build/LEVEL/placed_classes.rpt`. Run times vary with the machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
