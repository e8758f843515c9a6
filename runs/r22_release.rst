r22: release 1.4, the base with spare cells
===========================================

Release 1.4 is release 1.3 with spare cells in the base layers of both levels and a metal-only ECO rehearsal in ``make signoff`` (run record r21). The figures were recorded in r21 and committed in 56611ca, and this run on that commit must leave them as they are (design review, row W3).

The run
-------

We cloned the repository into a fresh folder with the lock folder beside it and an empty build folder, on commit 56611ca, and ran::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r22 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 8 --out build/release/qap_part
   signoff run signoff/qap_tile.toml --release -j 8 --out build/release/qap_tile

``make signoff`` took 4,296 s (71 min 36 s) on 8 threads and ended::

    PASS handoff
    PASS signoff_qap_part         SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff_qap_tile         SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS equivalence
    PASS flat_timing
    PASS scan_shift
    PASS reset_unknowns
    PASS latency
    PASS cell_mix
    PASS cell_mix_bad
    PASS spares
    PASS spares_bad
    PASS eco
    PASS signoff_qap_part_eco     SIGNOFF PASS qap_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS signoff_qap_tile_eco     SIGNOFF PASS qap_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS scan_shift_eco
    PASS flat_timing_eco
    17 passed, 0 failed

``git diff`` in the clone afterwards showed no change to ``runs/signoff.csv``, so the figures that the run wrote equal the committed ones. The release bars then ran on the same build:

.. code-block:: none

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition took 341 s and the tile 1,090 s, 23 min 51 s together on 8 threads. The ``record`` check of both passed against the committed figures.

``make ci`` ran through ``.ci/run`` in another fresh clone of 56611ca with an empty HOME, on 4 threads while the release run took the other cores, and passed 13 of 13 steps in 909 s (15 min 9 s). The spare check on the placed partition and its bad case are two of those steps. On 451d139, which differs from 56611ca only in documents, ``make ci`` passed again in a fresh clone on 8 threads in 673 s.

Against run r21
---------------

The layouts are r21's: the routed DEF and netlist of both levels, the partition's LEF and timing views and the hand-off package's GDS, LEF, Liberty, netlists and extractions have the same SHA-256 sums as in r21. Only the run's name, commit and run times differ in the package's flat timing reports. Every figure of the sign-off, the spare check, the rehearsal and flat timing equals r21's, so the figures of run record r21 and the release notes are this run's too.

Flat timing of the rehearsal's netlists, new in this run, passes with the changed partition in all four places: setup +31.7 ps and hold +37.8 ps at SS, setup +162.1 ps and hold +8.6 ps at FF in the functional mode, the shift mode as the base's, and the clock check as the base's (clk 340.2 ps and 65.8 ps of skew, ring_clk 399.4 ps and 12.3 ps). The base's flat timing gives +28.1 ps and +9.5 ps at the same corners. The 3.6 ps of setup that the rehearsal seems to gain lie on a path that it does not touch, and the cause was not traced. The spare-cell tables of the hand-off package, also new, list 29 and 66 clusters, every cluster's cells within 3.4 um of its center.

Mutants
-------

The RTL and the benches are release 1.3's, and so are the mutant figures at the release bar, by the design's own bench alone: the partition catches 100% of all and 95% of control mutants, with mutant 96 surviving, and the tile 96.7% and 95%, with mutants 21 and 98 surviving. The mutant note argues or settles each survivor as for release 1.3.

Not run
-------

The analyses of release 1.3's output budgets (run record r18), of the DATA beat's repair (run record r19) and of coupling on one extraction of the assembled tile were not repeated on the layouts of 1.4, and releases 1.0 to 1.3 were not rebuilt from their commits for this release.
