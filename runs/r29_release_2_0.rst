r29: release 2.0
================

Release 2.0 is the clean build of run r28, with ``FROZEN`` in the RTL and spare cells of both clock domains in the base layers. Commit 6913e05 recorded r28's figures in ``runs/signoff.csv``, and this run on a later commit must leave them as they are.

The run
-------

We cloned the repository into a fresh folder with the lock folder beside it and an empty build folder, on commit 7618e4d, and ran::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r29 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 7 --out build/release/qap_part
   signoff run signoff/qap_tile.toml --release -j 7 --out build/release/qap_tile

No other run used the machine during ``make signoff``, which took 108 min 32 s from the clone, the build of both levels included. It ended::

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
    PASS handoff
    17 passed, 0 failed

Each of the four sign-off runs gave SIGNOFF PASS, on the levels and on the rehearsal's configurations:

.. code-block:: none

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qap_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``git status`` in the clone afterwards showed no change, so the figures that the run wrote to ``runs/signoff.csv`` equal those of r28 that 6913e05 committed.

The release bars then ran on the same build, the two levels side by side on 7 threads each:

.. code-block:: none

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (558 s)
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (1,577 s)

The ``record`` check of both passed against the committed figures. At the bar the partition's only survivor is mutant 96 (``finalize_site`` set in reset), which the extra bench ``part_ports_tb`` catches, and the tile's survivors are 21 and 98, as in release 1.5, argued in the mutant note.

``make ci`` then ran alone through ``.ci/run`` in another fresh clone of 7618e4d with an empty HOME, on 8 threads, and passed 13 of 13 steps in 1,039 s (17 min 19 s), within the 20-minute aim.

Against run r28
---------------

The layouts are r28's. The routed DEF, netlist and extraction of both levels have the same SHA-256 sums as those of the fresh build of 58ad914 (run record r28, section Fix), and the hand-off package's GDS, LEF, Liberty, netlists, extractions and constraints have the sums that r28's manifest gave. The manifest lists the package's tables and flat timing summaries as changed. Those copied into the documents differ from r28's only in their title lines, which name the run and commit, and in the budget table's session times, and the others keep r28's sizes to the byte. Every figure of the sign-off, the project's checks and flat timing therefore equals r28's, and the figures of run records r28 and r26, the release notes and the integration notes are this run's too.

Nets that an ECO can draw again
-------------------------------

A net that a metal-only ECO draws again must lie on M4 or below in the base (the Cassis-QAP specification, section Masks that an ECO may change). We measured this on the routed DEFs of this run with ``scripts/eco_net_layers.py``, which reads every net's highest routing layer or via and the scan links into every register's SI pin, and stops on a DEF whose sections or counts it cannot read (seen on one cut short at line 70,000):

.. code-block:: none

   qap_part   register D       nets   5056  above M4    364 ( 7.2%)  on M4    725  unrouted 0
              register output  nets   5479  above M4    505 ( 9.2%)  on M4   1658  unrouted 0
              spare tie        nets     64  above M4      0 ( 0.0%)  on M4     31  unrouted 0
              scan links that touch a clk spare flip-flop 76  repeaters on them 19
              scan links that touch a ring_clk spare flip-flop 12  repeaters on them 2
              scan links that touch a spare flip-flop 88  repeaters on them 21
   qap_tile   register D       nets   5929  above M4   1012 (17.1%)  on M4    982  unrouted 0
              register output  nets   6454  above M4   1047 (16.2%)  on M4   1935  unrouted 0
              spare tie        nets    148  above M4      0 ( 0.0%)  on M4     37  unrouted 0
              scan links that touch a clk spare flip-flop 195  repeaters on them 154
              scan links that touch a ring_clk spare flip-flop 24  repeaters on them 24
              scan links that touch a spare flip-flop 219  repeaters on them 178

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r21)
     - 2.0 (r29)
   * - register D nets above M4, partition and top
     - 6.4%, 15.8%
     - 7.2%, 17.1%
   * - register output nets above M4, partition and top
     - 8.0%, 15.4%
     - 9.2%, 16.2%
   * - spare tie nets on M4, partition and top
     - 29 of 58, 37 of 132
     - 31 of 64, 37 of 148
   * - top scan links that touch a ``clk`` spare flip-flop, repeaters on them
     - 196, 150
     - 195, 154
   * - top scan links that touch a ring spare flip-flop, repeaters on them
     - none
     - 24, 24

The shares rose by about one point at each level. We did not trace that rise, since every net of 2.0 was placed and routed anew. The top's ``clk`` spares cost the chains what they cost in release 1.4, and the 16 ring spare flip-flops add 24 links with one repeater each on average. The figures of release 1.4 are those of the design review, rows W9 and W14, which were counted on the layouts of r21 without a committed script, so the two columns may differ a little in how a net is classed.

Not run
-------

Releases 1.0 to 1.5 were not rebuilt for this release. No run was made on a machine set up from the README alone (design review, row Y5). Since the FROZEN steps left it, ``make signoff`` calls no pytest, and ``make ci`` does, which ``.ci/run`` installs. The analyses of run record r26 were not repeated on this build, since its layouts are r28's, on which r26 repeated them.
