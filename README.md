# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem at 1.0 GHz on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock.

![qap_tile after routing](doc/pictures/qap_tile_target_routed.png)

The routed tile of release 1.2 (run r13): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

This is release 1.2 (commit `b9be891`, tagged `v1.2`; release notes in `doc/release.rst`). It adds a stop on a target cost: the registers `TARGET_COST` (0x11) and `OPTIONS` (0x12), `STATUS` bit 7 `TARGET_MET`, and a run that ends where a trial would start once `BEST_COST` is at or below the target. The change was made as an ECO on the routed top of release 1.1, with the partition untouched. Its RTL, bench, model and document change is `eco/target_stop.patch`, which `make` applies to a copy of the checkout, and `rtl/` and `constraints/` are those of 1.1. The interface note and specification of 1.2 are that copy's, in `build/eco/source/doc/` after `make eco-source`.

`make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r13 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` ran on commit `b9be891` in a fresh clone with an empty build folder, in 70 min 9 s on this machine (run r13; times vary by machine, and the 1.1 part of it has taken from 31 to 66 minutes). It rebuilt both levels of 1.1 and their hand-off package, whose GDS, netlists, SPEF, LEF, Liberty and SDC equal the manifest of release 1.1, applied the ECO, and gave SIGNOFF PASS for `qap_part`, `qap_tile` and the ECO's configuration `qap_tile_target`. The project's own checks passed on 1.1 and again on the ECO's tile: flat timing across both levels in both modes at SS and FF, the clock check, scan shift through every chain, no unknown control output after reset, the 11-cycle latency, and the cell mix. The equivalence checker proved the ECO's netlist equal to the patched RTL. `signoff run --release` passed on the ECO's configuration on the same build. Every figure below comes from run r13 unless the source column names another. Releases 1.1 (commit `14a6b62`, tag `v1.1`) and 1.0 (commit `72cfb85`, tag `v1.0`) still build from their commits. The run table and records are in `runs/`, and the integration notes are in `doc/integration.rst`.

| Target | Limit | Measured (release 1.2) | Source |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +68.8 ps, tile +65.2 ps (1.1 +65.2), flat +65.2 ps | r13 |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.7 ps, tile +15.4 ps (1.1 +17.7), flat +9.9 ps (1.1 +12.7) at FF | r13 |
| Power on the bench's workload | partition at most 29.0 mW, tile at most 145 mW (release 1.1) | 25.89 mW and 124.57 mW (124.56 at 1.1) | r13, estimates |
| ECO: start cells moved, removed, resized | 0 | 0, 0, 0 | r13, frozen check |
| ECO: cells added | at most 460, twice the specification's estimate | 280 | r13, frozen check |
| ECO: cycles that the stop adds | 0 | 0 | bench `target` |
| Trial that accepts nothing | at most 56 cycles | 45 | bench `all_reject` |
| Accepted swap, start to last rewritten entry | at most 4096/(4L)+56 = 184 at L = 8 | 180 | bench `all_accept` |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | `tests/latency/run.sh`, r13 |
| Sustained workload | | 47,770 cycles, 187 of 256 trials accepted | bench `workload` |
| Partition clk insertion budget | 200 ps within 25 ps | 193.5 ps (own run), 178.9 to 195.5 ps (flat) | r13 |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 141.4 ps (own run) | r13 |
| clk insertion and skew across both levels | at most 600 ps and 100 ps | 330.8 ps and 32.7 ps at SS, all 36 clock pins of the 20 memories inside their level's flip-flop spread | r13, flat |
| ring_clk insertion and skew across both levels | at most 600 ps and 100 ps | 375.6 ps and 14.2 ps at SS | r13, flat |
| Hold buffers | under 10% of cell area | 2.5% partition, 3.8% top | flow's final reports of r13 |
| SLVT share | at most 25% of cells | 2.8% partition, 5.5% top | flow's final reports of r13 |
| Static IR drop | 1.0% partition, 2.0% top | 0.27% partition, 0.99% top | r13, estimates |
| Partition starting utilization | 54% | 53.7% | synthesis |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | r13 goals |
| Placed cells | about 100,000 | 100,691 standard cells in the tile with four partitions | flow's final reports of r13 |
| Partition cells (L = 8) | about 21,000 | 15,235 at synthesis, 17,966 placed | r13 |
| Top logic cells | about 16,000 | 22,666 at synthesis of the patched RTL, 28,827 placed | r13 |

Nothing is listed in `signoff/pending` or `tb/pending`. These items stay open or weak:

- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The ECO leaves 63 start cells in place unloaded, since a start cell is neither moved nor removed. They are the gates whose logic the new cones replaced.
- The ECO's worst hold path is new, `unload_ready` into `TARGET_MET` at +9.9 ps at FF in flat timing, 2.8 ps under release 1.1's worst. The ECO stage repairs setup only.
- A second mutant draw of the patched RTL (`--seed 2`, outside the sign-off) left six survivors in logic of release 1.1, which were not analysed (run record r13).
- Two mutants survive in the tile's own draw, for 1.1 and the ECO alike (a register-file read enable and `next_owner` in `u_part3`, both stuck at 1). `tb/mutants.rst` argues why no tile port can show either of them. A read enable stuck at 1 also opens its memory gate, so the memory clock checks cannot see it either.
- At a release only the design's own bench counts, so the partition's mutant 96 stays a survivor there (95% of control mutants caught, against at least 70%). Its port bench catches it as an extra bench.
- No mutant drawn so far touched a memory gate's tied test enable. The memory clock checks are seen to fail only on a wrapper whose read gate is held open.
- The slowest paths of both levels are 32-bit sums that synthesis built as ripple carry chains. Setup repair to a 40 ps margin covers them, and they were not rebuilt.
- The 256 write-data nets to the four SRAMs cross the top's logic band and carry many hold and repair buffers. Facing SRAM pins were not tried.
- The partition's broadcast inputs are budgeted with a minimum input delay of 0 ps, and in r11 took about 260 hold buffers. A minimum budget from the tile's early timing was not tried.
- Flat timing in `make signoff` joins the two levels' extractions at the partition pins. One extraction of the assembled tile of 1.1 (`make flat-assembled coupling-compare`) moved no verdict and no worst slack in r12 (at most 1.3 ps among the worst 100 setup endpoints). It was not repeated on the ECO's tile.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- The clock arrivals land near 320 ps rather than the planned 450 ps, inside both limits.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, and the derived sizes and budgets.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan and open items for chip integration.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 contain and how each view is rebuilt.
- `doc/handoff/`: the budget and clock-latency tables and a flat timing excerpt of release 1.1 (run r12), and `doc/handoff_manifest.txt` lists its package. `doc/handoff_target/` and `doc/handoff_manifest_target.txt` are the same for the ECO's tile of release 1.2 (run r13). All are generated by `make handoff` and copied by `make handoff-doc`, with `TILE_VARIANT=target` for the ECO.
- `eco/target_stop.patch`: the change of release 1.2 to the RTL, the bench, both reference models and the interface note and specification.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench and mutant checks on both levels, the patched copy's model tests with the lock, design and bench checks of the ECO's configuration, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan check. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml`. `make signoff` builds both levels from a clean checkout and runs the command on each, the partition first, and then the project's own checks. It then applies the ECO and runs the command and the same checks on the ECO's tile (70 minutes on 8 threads in run r13). `make eco-source` applies the patch to a copy in `build/eco/source`, `make bench-eco` runs the patched bench there, `make final-qap_tile_target` makes the ECO's tile, `make equivalence-qap_tile_target` proves it against the patched RTL, and `signoff run signoff/qap_tile_target.toml` signs it off. `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`, and with `TILE_VARIANT=target` that of the ECO's tile into `build/handoff_target/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats that on one extraction of the assembled tile and compares the two endpoint by endpoint.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
