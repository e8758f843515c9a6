# Cassis-QAP

Cassis-QAP is the quadratic-assignment annealing tile of a digital annealing accelerator. One tile anneals a 64-facility assignment problem on ASAP7 at a 1.25 GHz core clock. It keeps the 64 x 64 local-field matrix H in 16 register files spread over four annealing partitions (`qap_part`, placed four times), and the flow and distance matrices in four SRAMs at the top (`qap_tile`). Each trial evaluates all 63 exchanges of one facility, two a cycle, and an accepted exchange rewrites all of H in one 128-cycle sweep. A run may stop on a target cost, and the status bit `FROZEN` shows that a temperature level ended without an accepted trial. The tile is loaded and unloaded over 64-bit valid/ready streams and controlled over a daisy-chained register ring on its own clock. Spare cells in the base layers of both levels allow a later fix on metal and via masks alone.

![qap_tile after routing at 0.8 ns](doc/pictures/qap_tile_routed.png)

The tile routed at 0.8 ns (run r30): `u_part0` to `u_part3` in a row, with the SRAMs at the center.

## Status

**Signed off, not released.** The main line mends three faults of release 2.0: a register access met by a reset of one clock domain is now done whole or not at all, `load_ready` and `unload_valid` fall a cycle before the stream logic takes its reset, and the hand-off package's constraint files read without the sign-off installation. Both levels were laid out again. Run r30, in a fresh clone of commit `44370e8` with an empty build folder, passed every step of `make signoff` with SIGNOFF PASS on `qap_part` and `qap_tile` and on the ECO rehearsal of each level, and recorded its figures. The release bars then gave SIGNOFF PASS on both levels on the same build. The commits after `44370e8` change only documents, run records and the committed hand-off tables and pictures. `make ci` passed 15 of 15 steps in a fresh clone of commit `ad58108` with an empty HOME, and the commit after it adds only this sentence and the time. The figures below come from r30.

The last release is 2.0 (commit `4f761cd`, tag `v2.0`), which has these three faults. The release notes give each release and how to rebuild it.

| Target | Limit | Main line (r30) |
|---|---|---|
| Setup, every mode, SS, extracted | 0 | partition +16.9 ps, tile +21.2 ps, flat +16.9 ps |
| Hold, every mode, SS and FF, extracted | 0 | partition +10.2 ps, tile +15.6 ps, flat +10.2 ps at FF |
| Workload time at the core clock | at most 39,800 ns | 48,163 cycles, 38,530.4 ns |
| Die area | partition 6,625 to 6,700 um2, tile 48,870 to 49,400 um2 | 6,692.3 um2, 49,362 um2 |
| Power on the workload (estimates) | partition 35.6 mW, tile 171 mW | 29.75 mW, 142.32 mW |
| Trial that accepts nothing | at most 56 cycles | 45 |
| Accepted swap, start to last rewritten entry | at most 184 cycles at L = 8 | 180 |
| Accept decision to first rewritten entry, `u_part0` and `u_part3` | at most 11 cycles | 9 |
| Partition clk insertion budget | 200 ps within 25 ps | 195.2 ps (own run), 181.2 to 197.4 ps (flat) |
| Partition ring_clk insertion budget | 150 ps within 25 ps | 164.2 ps (own run), 159.9 to 162.5 ps (flat) |
| clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 335.7 ps, 70.7 ps |
| ring_clk insertion and skew across both levels, SS | at most 600 ps and 100 ps | 388.9 ps, 12.4 ps |
| Hold buffers | under 10% of cell area | 2.5%, 5.3% |
| SLVT share | at most 25% of cells | 4.3%, 9.2% |
| Static IR drop | 1.0% partition, 2.0% top | 0.30%, 1.14% (estimates) |
| Spare area, both clock domains | 1% to 3% of each level's standard cells | partition 1.91% (29 clk and 3 ring clusters), top 2.84% (66 and 7) |
| Register to the nearest complete spare cluster of its domain | at most 20 um | partition 15.7 um (clk), 13.6 um (ring_clk); top 15.8 um, 14.7 um |
| Mutants caught by the design's own bench (release bar) | at least 85% of all, 70% of control | partition 100%, 95%; tile 96.7%, 90% |
| Partition starting utilization | 54% | 53.7% |
| Outline | 5:1, channels at most 12 um | 496.8 x 99.36 um (partition 70.416 x 95.04 um), 10 um channels |
| Placed cells | about 100,000 | 101,863 for the function and 3,265 spares |
| Partition cells (L = 8) | about 21,000 | 15,354, 17,936 placed and 520 spares |
| Top logic cells | about 16,000 | 23,409, 30,119 placed and 1,185 spares |

Nothing is pending. The weak and unanalysed items are listed in the release notes, section Open items, and in run record r30.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

The sign-off of both levels from a clean checkout, with the project's own checks and the hand-off package:

    make signoff THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4

The other targets and their times are in `doc/make_targets.rst`, and the release notes give the command line that rebuilds each release.

## What the project needs

- The machine's `signoff` command, which is the project's sign-off. Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts with the ASAP7 platform in `/opt/orfs` (`FLOW_HOME`, by default `/opt/orfs/flow`), and the `openroad` and `sta` commands of OpenROAD and OpenSTA.
- `unshare` from util-linux, run as root, so that the hand-off package's check can read its constraint files with the sign-off installation hidden.
- KLayout with its Python module. `PYTHON_EXE` names a Python that imports `klayout` (by default `python3`), for the stream comparisons and the pictures, which also need numpy.
- Verilator, for the bench and the unit benches.
- The team's synthesis, router, simulator and equivalence tools. `tools/README.rst` lists them with their versions and the step that each runs, and everything that names them is in `tools/`.
- Python 3 with pip, and these packages, which `.ci/run` installs for CI on Debian or Ubuntu: make, Tcl, patch, rsync and bc from the distribution, and pytest, which the model's tests need, from pip.

      apt-get install -y --no-install-recommends make tcl patch rsync bc
      python3 -m pip install pytest
