r20: release 1.3, the 1.25 GHz grade
====================================

Release 1.3 is the grade signed off in run r17, with the review rows V1 to V6 settled (design review, section Review of the grade's sign-off). Since r17 the RTL, constraints and flow are unchanged. The commits between change the partition's unit bench, add the partition's extra benches ``part_trial_tb`` and ``part_ring_tb``, lock the limits with the grade's outline, and make the flat clock arrivals count each memory clock pin once.

The run
-------

We cloned the repository into a fresh folder with the lock folder beside it and an empty build folder, on commit 7e3b795, and ran::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r20 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 8 --out build/release/qap_part
   signoff run signoff/qap_tile.toml --release -j 8 --out build/release/qap_tile

``make signoff`` took 2,065 s and ended::

   PASS handoff
   PASS signoff_qap_part     SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_qap_tile     SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS equivalence
   PASS flat_timing
   PASS scan_shift
   PASS reset_unknowns
   PASS latency
   PASS cell_mix
   PASS cell_mix_bad
   10 passed, 0 failed

The recorded figures equal those of r17, so ``runs/signoff.csv`` did not change. The release bars then ran on the same build, the partition in 337 s and the tile in 1,083 s, 23 min 40 s together on 8 threads::

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both equivalence proofs ended ``Verdict: EQUIVALENT (exit 0)``, the tile with its eight partition views as boxes compared at their pins, with ``scan_en`` and ``test_mode`` held at 0.

The GDS, LEF, netlists and extraction of both levels in the package have the SHA-256 sums of r17's package, and every figure below equals r17's to the last digit that the reports give. The package's tables and manifest are committed in ``doc/handoff/`` and ``doc/handoff_manifest.txt``.

``make ci`` ran once on 7e3b795 in a fresh clone with an empty HOME, through ``.ci/run``, and passed in 10 min 53 s (11 of 11 steps).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qap_part``
     - ``qap_tile``
     - Source
   * - setup at SS, worst
     - +28.7 ps at ``scan_out[1]`` (internal +47.9 ps)
     - +31.1 ps
     - sign-off, slack
   * - hold, worst
     - +12.6 ps at FF
     - +15.3 ps at FF
     - sign-off, slack
   * - flat setup, func SS and shift SS
     - +28.1 ps, +467.3 ps
     -
     - flat timing
   * - flat hold, func FF and shift FF
     - +12.6 ps, +12.6 ps
     -
     - flat timing
   * - power on the workload, TT (estimates)
     - 29.61 mW, goal 35.6 mW
     - 141.33 mW, goal 171 mW
     - sign-off, power
   * - ``workload_time_ns``
     -
     - 38,530.4 (48,163 cycles at 0.8 ns), goal 39,800
     - sign-off, goals
   * - ``die_area_um2``
     - 6,692.3, goal 6,625 to 6,700
     - 49,362, goal 48,870 to 49,400
     - sign-off, goals
   * - clk insertion and skew across both levels, SS
     - 349.3 ps, 75.5 ps
     -
     - flat clock check
   * - ring_clk insertion and skew across both levels, SS
     - 363.6 ps, 10.6 ps
     -
     - flat clock check
   * - partition clk and ring_clk trees
     - 210.0 ps and 143.6 ps (own run); 199.7 to 218.0 ps and 138.8 to 144.4 ps (flat)
     -
     - sign-off goals, flat clock check
   * - hold buffers, share of cell area
     - 2.4%
     - 4.5%
     - cell mix
   * - SLVT cells, share of cells
     - 10.1%
     - 8.7%
     - cell mix
   * - static IR drop, worst rail (estimates)
     - 0.35%
     - 1.13%
     - sign-off, ir
   * - synthesized cells
     - 15,303
     - 23,403
     - sign-off, figures
   * - placed standard cells
     - 17,856
     - 29,496 (100,920 in the tile)
     - flow's final reports
   * - swap, reject and latency cycles
     - 180, 45, 9
     -
     - bench and ``tests/latency/run.sh``
   * - coverage, lines and branches
     - 100%, 100%
     - 99.895% (1,899 of 1,901), 99.929% (1,404 of 1,405)
     - sign-off, coverage

The two lines and one branch that the tile's bench does not reach are ``qap_top_control.sv`` lines 173 and 174, as in r17.

Mutants
-------

The mutant check of ``make signoff`` counts the extra benches, and the release bar counts the design's own bench alone.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - With the extra benches
     - Design's own bench (release bar)
     - Survivors at the release bar
   * - ``qap_part``, default (r20)
     - 100%, 100% of control
     - 100%, 95% of control
     - 96
   * - ``qap_tile``, default (r20)
     - 96.7%, 95% of control
     - 96.7%, 95% of control
     - 21, 98
   * - ``qap_part``, ``--seed 2`` (30a1a1b)
     - 100%, 95% of control
     - 93.3%, 85% of control
     - 0, 30, 90, 96, 108
   * - ``qap_tile``, ``--seed 2`` (550968c)
     - 90%, 95% of control
     - 86.7%, 90% of control
     - 9, 11, 15, 21, 92, 105

The second draws ran as ``signoff run signoff/LEVEL.toml -j 4 --only mutants --seed 2`` on the commits named, whose RTL and benches are those of the release for that level, and ``--release`` does not combine with ``--only``. Their release-bar figures are each run's own note on the design's bench alone. Every survivor is caught by an extra bench or argued from the RTL in the mutant note.

Not run
-------

Coupling on one extraction of the assembled tile was not run again, since the layouts are those of r16, on which it ran (run record r17). The rebuild of releases 1.0 to 1.2 from their commits was not run for this release.
