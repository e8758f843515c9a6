# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem at 1.0 GHz on ASAP7. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock.

![qap_tile after routing](doc/pictures/qap_tile_routed.png)

The routed tile (run r05; r09 added power straps): `u_part0` to `u_part3` in a row, with the flow and distance SRAMs facing the top logic at the center and the top's wires crossing the partitions on M6 and M7.

## Status

Both levels are built to GDS and both pass the whole sign-off: `qap_part` (SIGNOFF PASS, run r09 on commit `560d6c6`) and `qap_tile` (SIGNOFF PASS, run r09 on commit `4ada004`, with its partitions judged by their own run). The project's own checks pass too: flat timing across both levels, the clock check across both levels, scan shift through every chain, no unknown control output after reset, and the 11-cycle latency. The RTL is frozen at commit `33fd076`. The figures below name their run; the run table and records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +50.3 ps, tile +37.2 ps, flat +37.2 ps | r09 |
| Hold, every mode, SS and FF, extracted | 0 | partition +9.4 ps, tile +16.0 ps, flat +9.4 ps (FF) | r09 |
| Trial that accepts nothing | at most 56 cycles | 45 | bench `all_reject` |
| Accepted swap, start to last rewritten entry | at most 4096/(4L)+56 = 184 at L = 8 | 180 | bench `all_accept` |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 | `tests/latency/run.sh` |
| Sustained workload | | 143.6 cycles a trial, 187 of 256 accepted | bench `workload` |
| Partition clk insertion budget | 200 ps within 25 ps | 195.3 ps (own run), 180.6 to 198.8 ps (flat) | r07, r09 |
| Clock insertion and skew across both levels | at most 600 ps and 100 ps | 337.7 ps and 34.4 ps at SS | r09, flat |
| Hold buffers | under 10% of cell area | 4.6% partition, 6.8% top | r04, flow's final report of r09 |
| SLVT share | at most 25% of cells | 2.4% partition, 5.3% top | r04, r09 |
| Static IR drop | 1.0% partition, 2.0% top | 0.31% partition, 1.31% top (VSS) | r07, r09 |
| Partition starting utilization | 54% | 53.7% | r03 |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.4 um, 10 um channels | r03 |
| Partition cells (L = 8) | about 21,000 | 15,303 | synthesis |
| Top logic cells | about 16,000 | 22,618 | synthesis |

Nothing is listed in `signoff/pending`. Estimates rest on typical-only views: every path through a register file or SRAM, and the macros' share of power and IR drop, which the configuration states.

## Documents

- `doc/specification.rst`: the function, the architecture, the floorplan, and the derived sizes and budgets.
- `doc/interface.rst`: ports, stream formats, the ring packet and register maps, resets, and the outcome where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the sign-off command's lock, design, bench and mutant checks on both levels, the flow of `qap_part` through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan check. Other targets: `make final-qap_part` and `make final-qap_tile` (each level to GDS), `make pictures`, `python3 model/make_cases.py` (regenerates `tests/cases/`), `tests/bench/run.sh` (the bench in Verilator), `tests/latency/run.sh`, `tests/scan/run.sh` (scan shift through every chain), `tests/xcheck/run.sh` (no unknown control output after reset), and the unit tests under `tests/unit/`. A whole sign-off of a level is `signoff run signoff/qap_part.toml` (about 8 minutes on 8 cores) and `signoff run signoff/qap_tile.toml`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys, Verilator and Python 3. The team's own synthesis, place-and-route, simulation and equivalence tools, with their versions and the step that each runs, are listed in `tools/README.rst`; everything that names them lives in `tools/`.
