# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. A run may stop on a target cost. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock. Release 1.3 runs the core clock at 1.25 GHz (0.8 ns).

![qap_tile after routing at 0.8 ns](doc/pictures/qap_tile_routed.png)

The tile routed at 0.8 ns (the layouts of runs r16, r17 and r20, which are the same): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

**Released: release 1.3** (tag `v1.3`), the 1.25 GHz grade, signed off at 0.8 ns in its release run r20 on commit `7e3b795`. The commits after `7e3b795` up to the tag change only documents, run records with the analysis script of record r19, and the committed hand-off tables, nothing that the build reads. In a fresh clone with an empty build folder, `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r20 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` gave SIGNOFF PASS on `qap_part` (28 passed) and `qap_tile` (29 passed), and all ten steps passed: the hand-off package, the equivalence proofs of both routed netlists, flat timing with the clock check, scan shift through every chain, no unknown control output after reset, latency, and the cell mix with its bad case (2,065 s on 8 threads). On the same build, the release bars `signoff run --release` gave SIGNOFF PASS on `qap_part` (29 passed) and `qap_tile` (30 passed). `make ci` passed in a fresh clone with an empty HOME on `7e3b795` (10 min 53 s). Every figure below comes from r20, whose layouts and figures equal those of the sign-off run r17 to the last digit that the reports give.

| Target | Limit | Release 1.2 (r13, 1.0 ns) | Release 1.3 (r20, 0.8 ns) |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +68.8 ps, tile +65.2 ps, flat +65.2 ps | partition +28.7 ps, tile +31.1 ps, flat +28.1 ps |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.7 ps, tile +15.4 ps, flat +9.9 ps at FF | partition +12.6 ps, tile +15.3 ps, flat +12.6 ps at FF |
| Workload time at the core clock | at most 39,800 ns (1.3) | 47,770 cycles, 47,770 ns | 48,163 cycles, 38,530.4 ns |
| Die area | 1.3: partition 6,625 to 6,700 um2, tile 48,870 to 49,400 um2 | 6,692.3 um2, 49,362 um2 | 6,692.3 um2, 49,362 um2 |
| Power on the workload (estimates) | 1.3: partition 35.6 mW, tile 171 mW | 25.89 mW, 124.57 mW | 29.61 mW, 141.33 mW |
| Trial that accepts nothing | at most 56 cycles | 45 | 45 |
| Accepted swap, start to last rewritten entry | at most 184 cycles at L = 8 | 180 | 180 |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | 9 (`tests/latency/run.sh`) |
| Partition clk insertion budget | 200 ps within 25 ps | 193.5 ps | 210.0 ps (own run), 199.7 to 218.0 ps (flat) |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 141.4 ps | 143.6 ps (own run), 138.8 to 144.4 ps (flat) |
| clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 330.8 ps, 32.7 ps | 349.3 ps, 75.5 ps (40.5 ps of it the SRAMs clocked ahead) |
| ring_clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 375.6 ps, 14.2 ps | 363.6 ps, 10.6 ps |
| Hold buffers | under 10% of cell area | 2.5% partition, 3.8% top | 2.4%, 4.5% |
| SLVT share | at most 25% of cells | 2.8% partition, 5.5% top | 10.1%, 8.7% |
| Static IR drop | 1.0% partition, 2.0% top | 0.27%, 0.99% | 0.35%, 1.13% (estimates) |
| Mutants caught by the design's own bench (release bar) | at least 85% of all, 70% of control | partition 100%, 95%; tile 96.7%, 95% | partition 100%, 95%; tile 96.7%, 95% |
| Partition starting utilization | 54% | 53.7% | 53.6% |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | the same |
| Placed cells | about 100,000 | 100,691 standard cells in the tile | 100,920 |
| Partition cells (L = 8) | about 21,000 | 15,235 at synthesis, 17,966 placed | 15,303, 17,856 |
| Top logic cells | about 16,000 | 22,666 at synthesis, 28,827 placed | 23,403, 29,496 |

The release notes (`doc/release.rst`, section Release 1.3) give what changed from 1.2, the release run, the placed timing of the broadcast's DATA beat and an erratum. The grade's records are r14 (baseline), r15 (bench), r16 (first pass), r17 (sign-off), r18 (output budgets of the two timers), r19 (the DATA beat's repair) and r20 (release) in `runs/`, with the plan and its reviews in the specification and `doc/design_review.rst` (rows S1 to S5, T1 to T12 and V1 to V6).

Nothing is pending and no target is missed. These items are weak or not analysed:

- The sign-off times an output budget from a reference register near the mean clock arrival, at that register's late arrival for setup and its early one for hold, which gives each partition output 18.1 ps more than counting from the mean, as the specification's budgets do. Counted from the mean, the partition's worst output, `scan_out[1]`, has +10.6 ps of setup and its outputs at least +73 ps of hold (run record r18). The flow's own report, at +3.4 ps there, is the stricter. The tile's own outputs were not timed from their mean.
- Placed at SS before setup repair, the top fails 16 endpoints of the broadcast's DATA beat, two of them beyond 5% of the period (worst -57.6 ps). The flow's repair closes the class, which ends at +44.5 ps routed (run record r19).
- Clocking the SRAMs ahead of their inputs removed the 676 hold buffers on their write data, but widens the clk skew across both levels to 75.5 ps of the 100 ps limit, leaving 24.5 ps to chip integration (integration notes, section SRAM clocks).
- At a release only the design's own bench counts. Partition mutant 96 (`finalize_site` set in reset) survives there and is caught by the extra bench `part_ports_tb`. The tile's survivors 21 and 98 are argued from the RTL in `tb/mutants.rst`.
- The second draws (`--seed 2`) are settled by extra benches or by arguments from the RTL in `tb/mutants.rst`: the partition's 0 and 108 are caught by `part_trial_tb`, 90 by `part_ring_tb`, and 96 is argued. The tile's 9, 11, 15 and 105 are argued and its `compare_pending` mutants are caught by `best_cost_tb`. The partition's mutant 30 of that draw is caught by `part_ports_tb` but was not analysed at the tile's ports. The memory check of `part_trial_tb` sees only mutants that clock a register file between commands, and runs on the partition alone.
- The partition unit bench `part_tb` sends a SITES right after a TRIAL only when the first anneal's last trial is rejected, which one of its three seeds shows. It still reads signals inside the partition.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- One extraction of the assembled tile (`make flat-assembled coupling-compare`, on the layouts of r16) moves no verdict, with setup at SS 2.5 ps lower than flat timing's joined extractions. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The sign-off's own RTL comparison leaves 88 product bits in the partition and 13 in the top resting on random cycles. The equivalence proofs of both routed netlists in `make signoff` cover them.

Releases 1.2 (`b9be891`, tag `v1.2`), 1.1 (`14a6b62`, `v1.1`) and 1.0 (`72cfb85`, `v1.0`) rebuild from their commits as the release notes say, each with the limits committed there. At an old release the lock check fails, since the locked limits are release 1.3's.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, and the derived sizes and budgets.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan and open items for chip integration.
- `doc/release.rst`: what releases 1.3, 1.2, 1.1 and 1.0 contain, and how each rebuilds from its commit.
- `doc/handoff/`: the budget and clock-latency tables and a flat timing excerpt of release 1.3 (run r20), and `doc/handoff_manifest.txt` lists its package, generated by `make handoff` and copied by `make handoff-doc`. Those of earlier releases stay at their tags.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the ring and reset runs of the bench again at release 1.2's 1.0 ns clock, the partition unit benches (`tests/unit/part/run.sh`) at 0.8 ns, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan checks with their bad cases. It took 10 min 53 s on 8 threads on `7e3b795`. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator, at the design's clock or `PERIOD_NS`), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml` (about 26). `make signoff` builds both levels from a clean checkout with the hand-off package, runs the command on each, the partition first, and then the project's own checks (34 minutes on 8 threads in run r20). `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats flat timing on one extraction of the assembled tile and compares the two endpoint by endpoint. `scripts/write_data_buffers.tcl` and `scripts/port_buffers.tcl` count the buffers on the SRAMs' write data and after a partition's inputs, and `make place-LEVEL` writes the failing placed endpoints by class to `build/LEVEL/placed_classes.rpt`. Run times vary with the machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
