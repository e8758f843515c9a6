# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem at 1.0 GHz on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock.

![qap_tile after routing](doc/pictures/qap_tile_routed.png)

The routed tile (run r12): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

This is release 1.1 (commit `14a6b62`, tagged `v1.1`; release notes in `doc/release.rst`). It clocks every memory port only in the cycles that use it. `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r12 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` ran on that commit in a fresh clone with an empty build folder, in 31 min 11 s (run r12). It built both levels to GDS and the hand-off package, gave SIGNOFF PASS for `qap_part` and for `qap_tile` with the outline goals in the limits of both, and passed the project's own checks: flat timing across both levels in both modes at SS and FF, the clock check of `clk` and `ring_clk` across both levels, scan shift through every chain, no unknown control output after reset, the 11-cycle latency, and the cell mix. `signoff run --release` passed on both levels on the same build. Every figure below comes from run r12 unless the source column names another. Release 1.0 (commit `72cfb85`, tag `v1.0`) still builds from its own commit, with the same GDS streams as its manifest lists. The run table and records are in `runs/`, and the integration notes are in `doc/integration.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +68.8 ps, tile +65.2 ps, flat +65.2 ps | r12 |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.7 ps, tile +17.7 ps, flat +12.7 ps (FF) | r12 |
| Power on the bench's workload | partition at most 29.0 mW, tile at most 145 mW (release 1.1) | 25.89 mW and 124.56 mW (34.40 and 169.78 at 1.0) | r12, estimates |
| Trial that accepts nothing | at most 56 cycles | 45 | bench `all_reject` |
| Accepted swap, start to last rewritten entry | at most 4096/(4L)+56 = 184 at L = 8 | 180 | bench `all_accept` |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | `tests/latency/run.sh`, r12 |
| Sustained workload | | 47,770 cycles, 187 of 256 trials accepted | bench `workload` |
| Partition clk insertion budget | 200 ps within 25 ps | 193.5 ps (own run), 178.9 to 195.5 ps (flat) | r12 |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 141.4 ps (own run) | r12 |
| clk insertion and skew across both levels | at most 600 ps and 100 ps | 329.4 ps and 31.4 ps at SS, all 36 clock pins of the 20 memories inside their level's flip-flop spread | r12, flat |
| ring_clk insertion and skew across both levels | at most 600 ps and 100 ps | 375.6 ps and 14.2 ps at SS | r12, flat |
| Hold buffers | under 10% of cell area | 2.5% partition, 3.8% top | flow's final report of r12 |
| SLVT share | at most 25% of cells | 2.8% partition, 5.5% top | flow's final report of r12 |
| Static IR drop | 1.0% partition, 2.0% top | 0.27% partition, 0.99% top | r12, estimates |
| Partition starting utilization | 54% | 53.7% | synthesis |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | r12 goals |
| Placed cells | about 100,000 | 100,411 standard cells in the tile with four partitions | flow's final report of r12 |
| Partition cells (L = 8) | about 21,000 | 15,235 at synthesis, 17,966 placed | r12 |
| Top logic cells | about 16,000 | 22,531 at synthesis, 28,547 placed | r12 |

Nothing is listed in `signoff/pending` or `tb/pending`. These items stay open or weak:

- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- Two mutants survive in the tile (a register-file read enable and `next_owner` in `u_part3`, both stuck at 1). `tb/mutants.rst` argues why no tile port can show either of them. A read enable stuck at 1 also opens its memory gate, so the memory clock checks cannot see it either.
- At a release only the design's own bench counts, so the partition's mutant 96 stays a survivor there (95% of control mutants caught, against at least 70%). Its port bench catches it as an extra bench.
- No mutant drawn so far touched a memory gate's tied test enable. The memory clock checks are seen to fail only on a wrapper whose read gate is held open.
- The slowest paths of both levels are 32-bit sums that synthesis built as ripple carry chains. Setup repair to a 40 ps margin covers them, and they were not rebuilt.
- The 256 write-data nets to the four SRAMs cross the top's logic band and carry many hold and repair buffers. Facing SRAM pins were not tried.
- The partition's broadcast inputs are budgeted with a minimum input delay of 0 ps, and in r11 took about 260 hold buffers. A minimum budget from the tile's early timing was not tried.
- Flat timing in `make signoff` joins the two levels' extractions at the partition pins. One extraction of the assembled tile (`make flat-assembled coupling-compare`) moved no verdict and no worst slack in r12 (at most 1.3 ps among the worst 100 setup endpoints).
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Coupling capacitance is in the assembled extraction above, but glitch noise is not analysed.
- The clock arrivals land near 320 ps rather than the planned 450 ps, inside both limits.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, and the derived sizes and budgets.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan and open items for chip integration.
- `doc/release.rst`: what releases 1.1 and 1.0 contain and how each view is rebuilt.
- `doc/handoff/`: the budget and clock-latency tables and a flat timing excerpt of run r12, and `doc/handoff_manifest.txt` lists the package of r12, all generated by `make handoff` and copied by `make handoff-doc`.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench and mutant checks on both levels, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan check. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml`. `make signoff` builds both levels from a clean checkout and runs the command on each, the partition first, and then the project's own checks (31 minutes on 8 threads in run r12). `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats that on one extraction of the assembled tile and compares the two endpoint by endpoint.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
