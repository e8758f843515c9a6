r28: the clean build of 2.0, and why its top differs from r27's
===============================================================

Run r28 was meant as the release run of 2.0. In a fresh clone of commit d15e38b, with the lock beside it and an empty build folder, ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r28 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` built both levels and passed all 17 steps in 96 min 17 s, with SIGNOFF PASS on ``qap_part``, ``qap_tile``, ``qap_part_eco`` and ``qap_tile_eco``. Then ``signoff run --release`` ran on both levels side by side on 7 threads each. But the run left ``runs/signoff.csv`` changed, in the rows of the top and its rehearsal, which the release requires it not to do:

.. code-block:: none

   -qap_tile,cell_area_um2,4820.28        +qap_tile,cell_area_um2,4856.12
   -qap_tile,hold_slack_ns,0.01765        +qap_tile,hold_slack_ns,0.014007
   -qap_tile,setup_slack_ns,0.022587      +qap_tile,setup_slack_ns,0.023207
   -qap_tile,wire_length_um,317176        +qap_tile,wire_length_um,322520

Cause
-----

The two tops were placed with different views of the partition. In r28's log the top was synthesized, floorplanned and placed twice. The first pass, under ``place-qap_tile``, read the placed partition's views. The clock tree call that followed reads the routed partition's views, and the flow's rules list the views among the inputs of every stage from synthesis on, so the routed views, written after the first pass, made every stage out of date, and the top was built again from synthesis with them:

.. code-block:: none

   read_liberty -corner slow .../qap_part/routed_abstract/qap_part_slow.lib      (r28, 3_3_place_gp)
   read_liberty -corner slow .../qap_part/abstract/qap_part_slow.lib             (r27's build, 3_3_place_gp)

In the build of r25 to r27 the top's placement was made again when the clock steps of run r25 changed the hooks that the placement stage lists, and that call read the placed views. The routed views were older than its result, so the clock tree call kept it. Every release before 2.0 was built from an empty folder, so each took the second pass, and its record and release runs agreed. The partition does not read the other level, and its figures are the same in both runs.

Fix
---

Commit 58ad914 builds every stage of the top with the routed partition's views, and the top's inputs wait for them, so that the top is built once and the same way from any starting state. A fresh build of 58ad914 at 8 threads (6 min 39 s) gave netlists and extractions of both levels with the same SHA-256 sums as r28's, so the layouts of 2.0 are r28's. Commit 6913e05 takes r28's record of the top into ``runs/signoff.csv``. The release run must now be made again on a later commit, and must leave that file unchanged. ``make ci`` passed again on 6913e05 in a fresh clone with an empty HOME, 13 of 13 steps in 19 min 58 s, its first minutes beside the release bar of the top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (top placed with the placed views)
     - r28 (clean build, the layouts of 2.0)
   * - top setup at SS and hold at FF, sign-off
     - +22.6, +17.7 ps
     - +23.2, +14.0 ps
   * - flat setup at SS and hold at FF
     - +21.6, +11.5 ps
     - +34.0, +10.4 ps
   * - clk insertion and skew across both levels, SS
     - 344.1, 81.8 ps
     - 364.0, 85.0 ps
   * - ring_clk insertion and skew across both levels, SS
     - 412.4, 13.2 ps
     - 408.8, 21.3 ps
   * - top power on the workload (estimate), IR drop
     - 142.45 mW, 1.14%
     - 142.52 mW, 1.14%
   * - top standard-cell area, hold buffers, SLVT share
     - 4,820.3 um2, 4.0%, 9.3%
     - 4,856.1 um2, 4.7%, 8.8%
   * - top spare area, clk and ring_clk reach
     - 2.90%, 15.9 and 15.6 um
     - 2.87%, 15.7 and 15.3 um
   * - top rehearsal, link hold at FF, nets
     - +28.5 and +32.8 ps, 8
     - +24.8 and +45.7 ps, 8
   * - chains
     - 3,407 or 3,408, ring 1,515
     - the same

On the clean build the top's late-leaf step found no leaf to move, and one flow SRAM took a pad. The skew is set by the top's latest registers at 364.0 ps and the SRAMs at 279.0 ps and later, and meets the 100 ps limit with 15.0 ps to spare. The first 2.0 build of r25, which took the same clean path without the two clock steps, failed at 111.4 ps, so the steps hold on the clean path too.

Release bars
------------

``signoff run --release`` ran on both levels of the build of r28, side by side on 7 threads each, after the make run had rewritten the record in that checkout, so its record check compared the run with its own build.

.. code-block:: none

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults     (620 s)
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults             (1,779 s)

The mutant figures at the bar are those of 1.5: the partition's survivor 96 (``finalize_site`` set in reset) and the tile's survivors 21 and 98, argued in the mutant note. ``make ci`` was not run in this release attempt, since the release is to be made again.
