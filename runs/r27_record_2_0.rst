r27: the sign-off record of the 2.0 base
========================================

Run r27 is ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r27 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` on commit 82e9334, in the build of run r25 and r26, whose layout stages were up to date. It wrote the figures of the four sign-off configurations into ``runs/signoff.csv``, which commit 74de02b holds. ``make ci`` had run alone on the same commit just before, in a fresh clone with an empty HOME: 13 of 13 steps in 14 min 14 s on 8 threads, inside the 20-minute aim, so its steps stay in one sequence.

Result
------

All 17 steps passed in 72 min 41 s.

.. code-block:: none

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qap_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS clock tree: clk, ring_clk within 600 ps of insertion and 100 ps of skew, partition trees within their budgets
   scan tile: chains: 28774 of 28774 scan flip-flops on a chain
   xcheck tile netlist: FROZEN known at all 2998 samples
   PASS latency at most 11 cycles
   qap_tile: spare area 2.90% of 4,820.3 um2 of standard cells (1 to 3)
   17 passed, 0 failed

The record check reads "not applicable" in a run that writes the record. The hand-off package's manifest names the commit as ``82e9334-modified``, because ``scripts/cell_growth.py``, which no step of ``make signoff`` reads, was being edited in the checkout while the run went on. The release run builds its own package in a fresh clone.

Figures beside release 1.5
--------------------------

Sign-off figures are the command's own. Flat timing and the clock check are those of the run's ``flat_timing`` step, which equal run r25's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (r23, r24)
     - 2.0 (r27)
   * - setup at SS, partition, tile, flat
     - +46.0, +29.0, +28.3 ps
     - +46.0, +22.6, +21.6 ps
   * - hold at FF, partition, tile, flat
     - +12.6, +16.9, +8.7 ps
     - +11.5, +17.7, +11.5 ps
   * - clk insertion and skew across both levels, SS
     - 340.2, 65.9 ps
     - 344.1, 81.8 ps
   * - ring_clk insertion and skew across both levels, SS
     - 399.4, 12.3 ps
     - 412.4, 13.2 ps
   * - power on the workload, partition and tile (estimates)
     - 29.76, 142.28 mW
     - 29.83, 142.45 mW
   * - static IR drop, partition and tile (estimates)
     - 0.45%, 1.14%
     - 0.47%, 1.14%
   * - standard-cell area, partition and top
     - 3,148.9, 4,835.7 um2
     - 3,165.9, 4,820.3 um2
   * - spare area, partition and top
     - 1.81%, 2.69%
     - 1.92%, 2.90%
   * - spare reach, clk and ring_clk, partition and top
     - 16.3 um and 26.8 um after the ECO, no ring spares
     - 16.2 and 14.6 um, 15.9 and 15.6 um
   * - scan chains, clk and ring
     - 3,407 each, 1,475
     - 3,407 or 3,408, 1,515
   * - DRC, the kit's deck
     - 0
     - 0
   * - ECO rehearsal, nets rerouted at each level
     - 6
     - 8, with 5,709 and 1,654 neighbouring nets held
   * - run time of ``make signoff``
     - 2 h 6 min with the build (r24)
     - 72 min 41 s without the build

Cells by class, as the cell growth report gives them from synthesis to the routed layout (``make cell-growth``, on the build of r24 for 1.5 and of r27 for 2.0):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition 1.5
     - Partition 2.0
     - Top 1.5
     - Top 2.0
   * - synthesis
     - 15,303
     - 15,303
     - 23,403
     - 23,213
   * - hold buffers
     - 778
     - 788
     - 2,797
     - 2,448
   * - setup repair buffers and rebuilt logic
     - 429
     - 528
     - 1,919
     - 2,120
   * - design repair at placement
     - 535
     - 532
     - 1,790
     - 1,948
   * - clock tree buffers
     - 201
     - 288
     - 322
     - 282
   * - spare cells, clk and ring_clk
     - 493, 0
     - 493, 27
     - 1,122, 0
     - 1,122, 72
   * - final
     - 18,129
     - 18,346
     - 30,996
     - 30,740

Causes of the moves
-------------------

- The top's skew grew by 15.9 ps. The flow SRAM ``u_top.u_flow0.u_macro`` is clocked 61 ps ahead of the top's mean, where the intended lead is 40 ps, because its gate needed a third tree level and a pad would have taken it under 40 ps (run record r25).
- The top's setup at SS fell by 6.4 ps. The worst paths are those that the flow's repair leaves at its 40 ps margin, on a new placement: the RTL synthesized to 190 fewer cells, the ring clusters took 9.7 um2 of the logic band, and the clock steps after the tree moved the SRAM clocks.
- The partition's hold at FF fell by 1.1 ps and its clock tree has 87 more buffers. Its placement changed everywhere once the three ring clusters were added before legalization (14,479 of its 17,854 other cells moved in the trial build), and the tree builder clustered the new placement differently.
- Every other move is that of a changed placement, since the function, the constraints, the outline and the flow's settings are those of release 1.5.

Note added after run r28
------------------------

The clean build of run r28 reproduced the partition of this run but not its top, whose placement here had read the placed partition's views (run record r28). The top's rows of ``runs/signoff.csv`` were therefore recorded again from r28, and the top's figures of 2.0 are r28's.

