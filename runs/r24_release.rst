r24: release 1.5, the ``FROZEN`` ECO on the routed top of 1.4
=============================================================

Release 1.5 is the routed tile of release 1.4 with ``STATUS`` bit 3, ``FROZEN``, added to the top by a metal-only ECO (run record r23). The ECO's figures were recorded in r23 and committed in 926c80b, and this run on a later commit must leave them as they are.

The run
-------

We cloned the repository into a fresh folder with the lock folder beside it and an empty build folder, on commit eb7c743, and ran::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r24 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 8 --out build/release/qap_part
   signoff run signoff/qap_tile_frozen.toml --release -j 8 --out build/release/qap_tile_frozen

``make signoff`` took 2 h 6 min from the clone, of which about 6 minutes built the layouts, on 8 threads while ``make ci`` ran on 4 more for its first 32 minutes. It ended::

    PASS base_1.4
    PASS signoff_qap_part
    PASS signoff_qap_tile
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
    PASS signoff_qap_part_eco
    PASS signoff_qap_tile_eco
    PASS scan_shift_eco
    PASS flat_timing_eco
    PASS frozen
    PASS model_frozen
    PASS signoff_qap_tile_frozen
    PASS equivalence_frozen
    PASS flat_timing_frozen
    PASS scan_shift_frozen
    PASS reset_unknowns_frozen
    PASS latency_frozen
    PASS spares_frozen
    PASS handoff
    27 passed, 0 failed

Its first step found the rebuilt base equal to release 1.4's hand-off manifest, all 11 views. Each sign-off run gave SIGNOFF PASS: ``qap_part`` and ``qap_tile``, the 1.4 base, the rehearsal's ``qap_part_eco`` and ``qap_tile_eco``, and the ECO's ``qap_tile_frozen``. ``git status`` in the clone afterwards showed no change, so the figures that the run wrote to ``runs/signoff.csv`` equal the committed ones, those of r21 for the four configurations of 1.4 and of r23 for the ECO.

The release bars then ran on the same build, the two levels side by side while the package was being written:

.. code-block:: none

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile_frozen: 31 passed; not applicable: antenna, rebuilt, faults

The partition took 827 s on 4 threads and the ECO's top 1,785 s on 6. The ``record`` check of both passed against the committed figures.

``make ci`` ran through ``.ci/run`` in another fresh clone of eb7c743 with an empty HOME, on 4 threads beside the release run, and passed 14 of 14 steps in 1,908 s (31 min 48 s). Its new step ``function_qap_tile_frozen`` applies the ECO's patches to a copy, runs the model's tests there and the lock, design, bench, coverage and mutant checks of ``qap_tile_frozen``.

Against run r23
---------------

The layouts are r23's: the ECO's routed DEF, netlist and extraction and its merged GDS have the same SHA-256 sums as in the build of r23, and the base's those of release 1.4. Every figure of the ECO's sign-off, its checks and its flat timing equals r23's, so the figures of run record r23, the release notes and the integration notes are this run's too. The hand-off package holds the ECO's top with the 1.4 partition. Its manifest lists the partition's views and the top's LEF and constraints as equal to release 1.4's, and the top's GDS, netlist, extraction and timing views as different, since the LEF covers the top's routing layers with whole obstructions, which the ECO does not change.

Mutants
-------

At the release bar the design's own bench catches 100% of all and 95% of control mutants in the partition, as in 1.4, and 96.7% of all and 95% of control mutants of the patched RTL of the top, with survivors 21 and 98 as in 1.4. No drawn mutant fell in the ECO's new logic (run record r23).

Not run
-------

The analyses of run records r18 and r19 and the coupling comparison were not repeated on the layouts of 1.5, and releases 1.0 to 1.4 were not rebuilt from their commits for this release.
