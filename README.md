# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock. Release 1.2 runs the core clock at 1.0 GHz. The main line is the 1.25 GHz grade (0.8 ns), which becomes release 1.3.

![qap_tile after routing at 0.8 ns](doc/pictures/qap_tile_routed.png)

The tile routed at 0.8 ns (run r16): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

**Released: release 1.2** (commit `b9be891`, tag `v1.2`), signed off at 1.0 GHz in run r13: SIGNOFF PASS on `qap_part`, `qap_tile` and the ECO's `qap_tile_target`, with every project check passed. Its figures are in `doc/release.rst` and the r13 record, and it rebuilds from its tag as the release notes say. Releases 1.1 (`14a6b62`, `v1.1`) and 1.0 (`72cfb85`, `v1.0`) rebuild the same way, each with the limits committed at its tag: `git checkout v1.2` (or the commit), then `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=NAME THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`. At an old tag the lock check fails, since the locked limits are now the 1.25 GHz grade's.

**In work: the 1.25 GHz grade, signed off, not yet released.** Release 1.2's stop on a target cost is now folded into the RTL, the bench, both reference models and the documents, and the ECO's patch and stage are gone from the main line. The grade's RTL is frozen with the RTL of commit `7b85a68` (specification, section RTL freeze). `make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r17 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4` on commit `1791bec`, in a fresh clone with an empty build folder, gave SIGNOFF PASS on `qap_part` (28 passed) and `qap_tile` (29 passed) at 0.8 ns, and all nine steps passed: the hand-off package, flat timing with the clock check, scan shift through every chain, no unknown control output after reset, latency, and the cell mix with its bad case (run r17, 2,373 s on 8 threads). The routed netlists of both levels were then proved equal to the RTL on that build, a step of `make signoff` since. The release bars, the release notes and the grade's hand-off documents are not done yet. Figures of the grade come from r17, which equal those of the first full pass r16, unless the source says otherwise.

| Target | Limit | Release 1.2 (r13, 1.0 ns) | 1.25 GHz grade (r17, 0.8 ns) |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +68.8 ps, tile +65.2 ps, flat +65.2 ps | partition +28.7 ps, tile +31.1 ps, flat +28.1 ps |
| Hold, every mode, SS and FF, extracted | 0 | partition +12.7 ps, tile +15.4 ps, flat +9.9 ps at FF | partition +12.6 ps, tile +15.3 ps, flat +12.6 ps at FF |
| Workload time at the core clock | at most 39,800 ns (grade) | 47,770 cycles, 47,770 ns | 48,163 cycles, 38,530 ns |
| Power on the workload (estimates) | grade: partition 35.6 mW, tile 171 mW | 25.89 mW, 124.57 mW | 29.61 mW, 141.33 mW |
| Trial that accepts nothing | at most 56 cycles | 45 | 45 |
| Accepted swap, start to last rewritten entry | at most 184 cycles at L = 8 | 180 | 180 |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | 9 (`tests/latency/run.sh`) |
| Partition clk insertion budget | 200 ps within 25 ps | 193.5 ps | 210.0 ps (own run), 199.7 to 218.0 ps (flat) |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 141.4 ps | 143.6 ps (own run), 138.8 to 144.4 ps (flat) |
| clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 330.8 ps, 32.7 ps | 349.3 ps, 75.5 ps (SRAMs clocked ahead) |
| ring_clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 375.6 ps, 14.2 ps | 363.6 ps, 10.6 ps |
| Hold buffers | under 10% of cell area | 2.5% partition, 3.8% top | 2.4%, 4.5% |
| SLVT share | at most 25% of cells | 2.8% partition, 5.5% top | 10.1%, 8.7% |
| Static IR drop | 1.0% partition, 2.0% top | 0.27%, 0.99% | 0.35%, 1.13% (estimates) |
| Partition starting utilization | 54% | 53.7% | 53.6% |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels | the same |
| Placed cells | about 100,000 | 100,691 standard cells in the tile | 100,920 |
| Partition cells (L = 8) | about 21,000 | 15,235 at synthesis, 17,966 placed | 15,303, 17,856 |
| Top logic cells | about 16,000 | 22,666 at synthesis, 28,827 placed | 23,403, 29,496 |

The grade's own records are r14 (the folded RTL of 1.2 at 0.8 ns, placed and routed), r15 (the bench at the new clock), r16 (the first full pass) and r17 (the sign-off) in `runs/`, with the plan and its review in the specification and `doc/design_review.rst` (rows S1 to S5 and T1 to T12).

These items are open or weak in the 1.25 GHz grade:

- Placed at SS before setup repair, the top misses the specification's 5% (-40 ps) in one class: -57.5 ps at 16 endpoints of the broadcast's DATA beat. The flow's repair closes it by global route (+24.4 ps), and flat timing ends at +28.1 ps.
- Clocking the SRAMs ahead of their inputs removed the 676 hold buffers on their write-data nets, but widened the clk skew across both levels from 30.1 ps to 75.5 ps of the 100 ps limit.
- The partition's flow report reads +3.4 ps at `scan_out[1]`, whose chain ends on a late gated branch, though the sign-off reads +28.7 ps for the partition.
- The second mutant draw of the tile (`--seed 2`) is settled: `compare_pending` inverted is caught by the extra bench `best_cost_tb`, and four survivors are argued in `tb/mutants.rst` from the RTL. The partition's own second draw left four survivors (0, 90, 96 and 108 of that draw) that were not analysed.
- The tile's own draw keeps its two argued survivors (21 and 98, `tb/mutants.rst`), and at a release only the design's own bench counts, so the partition's mutant 96 of the default draw would stay a survivor there.
- The bench's partition unit test `part_tb` sends a TRIAL 3 cycles after the SITES return beat where the partition timing contract allows 4, and runs at 1.0 ns. The partition's extra bench `part_ports_tb` runs at the sign-off's 0.8 ns.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off at 0.8 ns as at 1.0 ns. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- One extraction of the assembled tile at 0.8 ns (`make flat-assembled coupling-compare`, on the layouts of r16) moves no verdict, with setup at SS 2.5 ps lower than flat timing's joined extractions. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The sign-off's own RTL comparison leaves 88 product bits in the partition and 13 in the top resting on random cycles. The equivalence checker's proofs of both routed netlists cover them.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, and the derived sizes and budgets.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, scan and open items for chip integration.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 contain, and how each rebuilds from its tag.
- `doc/handoff/`: the budget and clock-latency tables and a flat timing excerpt of release 1.1 (run r12), and `doc/handoff_manifest.txt` lists its package, generated by `make handoff` and copied by `make handoff-doc`. Those of the ECO's tile of release 1.2 are at tag `v1.2`.
- `tb/mutants.rst`: the surviving mutants and why no port shows them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the ring and reset runs of the bench again at release 1.2's 1.0 ns clock, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan checks with their bad cases. It took 17.5 minutes on 4 threads on ea80601. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator, at the design's clock or `PERIOD_NS`), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml` (about 26). `make signoff` builds both levels from a clean checkout with the hand-off package, runs the command on each, the partition first, and then the project's own checks (38 minutes on 8 threads in run r16). `make handoff HANDOFF_RUN=NAME` builds the hand-off package into `build/handoff/`. `make flat-timing` times the tile flat across both levels, `make cell-growth` breaks down each level's cells gained after synthesis, `make memory-gates` reports the gating checks of the memory gates, and `make flat-assembled coupling-compare` repeats flat timing on one extraction of the assembled tile and compares the two endpoint by endpoint. `scripts/write_data_buffers.tcl` and `scripts/port_buffers.tcl` count the buffers on the SRAMs' write data and after a partition's inputs, and `make place-LEVEL` writes the failing placed endpoints by class to `build/LEVEL/placed_classes.rpt`. Run times vary with the machine.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
