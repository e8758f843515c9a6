r21: the base with spare cells signs off, and the ECO rehearsal
===============================================================

Release 1.4 adds spare cells to the base layers of both levels (specification, section Spare cells). This run builds both levels with the spares, signs them off at 0.8 ns, records their figures in ``runs/signoff.csv``, and runs the metal-only ECO rehearsal on copies of the routed levels.

The run
-------

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r21 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` in the working tree of the commits from 0762e74 on, whose flow, RTL and constraints build the layouts (nothing that the layouts read changed after 0762e74). The layouts had been built from the same files before the run. The steps that later commits add, the spare-cell tables of the hand-off package and flat timing of the rehearsal, did not run here. ``make signoff`` ended::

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
    16 passed, 0 failed

It took 64 min on 8 threads, of which the rehearsal's two sign-off runs took about half. ``record`` does not apply to a run that writes the figures, and the run wrote those of all four configurations to ``runs/signoff.csv``.

A first build before this run left the spares PLACED, and the placement that repair does again after the clock tree spread one partition cluster over 36 um, so that 966 registers lay beyond 20 um of a complete cluster, the worst at 32.5 um. The spares are now fixed in place once legalized (design review, row W6). The same first build failed the sign-off's netlist readers, since each tie cell and its net had the same name, and the tie nets are now named ``spare_N_low`` and ``spare_N_high``.

Spares
------

The spare check on the routed levels (step ``spares``)::

    qap_part: 29 clusters, 29 complete, 493 cells, 57.1 um2
    qap_part: spare area 1.81% of 3,148.9 um2 of standard cells (1 to 3)
    qap_part: reach 16.3 um at u_station.line_data[71]$_DFF_P_ (at most 20)
    PASS qap_part spares
    qap_tile: 66 clusters, 66 complete, 1122 cells, 129.9 um2
    qap_tile: spare area 2.69% of 4,835.7 um2 of standard cells (1 to 3)
    qap_tile: reach 15.6 um at u_top.u_accept.delta_5[29]$_DFF_P_ (at most 20)
    PASS qap_tile spares

With one cluster removed from the partition (``spare_2``, the nearest complete cluster of 383 registers), the check fails as it must (step ``spares_bad``)::

    FAIL qap_part spares: reach 25.5 um at u_row_buffer.g_chain[0].pairs[1][51]$_DFF_P_ over 20 um, 98 registers beyond

No spare flip-flop was resized by repair, and every cluster's cells lie within 3.4 um (Manhattan) of the cluster's center. The scan chains are longer by the spare flip-flops: 2,621 flip-flops on each of the partition's ``clk`` chains (2,592 in r20), and 786 top flip-flops ahead of each tile chain's partition (769 or 770 in r20). Of the tile's 103,512 placed standard cells, 3,094 are spares (493 in each partition, 1,122 at the top), so the function takes 100,418, against 100,920 in r20.

Against release 1.3
-------------------

Every figure against release 1.3's run r20. Sign-off figures are the sign-off command's, the others come from the source named.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20, ``qap_part``
     - r21, ``qap_part``
     - r20, ``qap_tile``
     - r21, ``qap_tile``
   * - setup at SS, sign-off
     - +28.7 ps at ``scan_out[1]``
     - +46.0 ps at ``scan_out[0]``
     - +31.1 ps
     - +29.1 ps
   * - hold at FF, sign-off
     - +12.6 ps
     - +12.6 ps
     - +15.3 ps
     - +17.0 ps
   * - flat setup and hold at FF, func
     - +28.1 ps, +12.6 ps
     - +28.1 ps, +9.5 ps
     -
     -
   * - power on the workload (estimates)
     - 29.61 mW, clock 1.12 mW
     - 29.76 mW, clock 1.24 mW
     - 141.33 mW, clock 2.28 mW
     - 142.28 mW, clock 2.45 mW
   * - placed standard cells, flow
     - 17,856
     - 18,129 (493 spares)
     - 29,496
     - 30,996 (1,122 spares)
   * - standard-cell area, sign-off
     - 3,114.0 um2
     - 3,148.9 um2
     - 4,679.5 um2
     - 4,835.7 um2
   * - SLVT cells, flow
     - 10.1%
     - 7.4%
     - 8.7%
     - 10.3%
   * - hold buffers, share of cell area, flow
     - 2.4% (949)
     - 1.9% (778)
     - 4.5% (2,630)
     - 4.5% (2,797)
   * - static IR drop, worst rail (estimates)
     - 0.35%
     - 0.45%
     - 1.13%
     - 1.14%
   * - clk tree of a partition, own run
     - 210.0 ps
     - 195.9 ps
     -
     -
   * - ring_clk tree of a partition, own run
     - 143.6 ps
     - 166.2 ps
     -
     -
   * - clk insertion and skew across both levels, flat
     - 349.3 ps, 75.5 ps
     - 340.2 ps, 65.8 ps
     -
     -
   * - ring_clk insertion and skew across both levels, flat
     - 363.6 ps, 10.6 ps
     - 399.4 ps, 12.3 ps
     -
     -
   * - overflow at global route, tracks
     - 39
     - 27
     - 31
     - 13
   * - DRC, router markers and the kit's deck
     - 0
     - 0
     - 0
     - 0

The synthesized netlists are release 1.3's (15,303 and 23,403 cells), the bench figures are unchanged (48,163 cycles, 180 and 45 cycles a trial, latency 9), and so is the outline. The spares change the global placement from the start, and every later step follows a different placement, so figures move by more than between two runs of one placement, which repeat exactly. The causes of the larger moves:

- Partition setup: the worst endpoint is the ``scan_out`` budget in both runs. The chains are stitched anew with the spares, and the last flip-flop of each chain now stands nearer its pin.
- Flat hold at FF: the worst endpoint is now a tile input, ``load_valid`` into ``u_top.u_cooling.partial[23]`` with the tile's minimum input delay of 0, where r20's was a scan link inside a partition. The tile's own run, which counts the port from the mean arrival, gives that endpoint +17.0 ps.
- Power: the spare flip-flops' clock pins and the leaf buffers that drive them add 0.13 mW of clock power to a partition and 0.17 mW to the top, as the specification estimates. The gates' inputs are constant.
- SLVT share and hold buffers: repair swaps Vt and pads hold on whichever paths the new placement leaves short. The top gains 167 hold buffers. Its 196 scan links that touch a spare carry 150 buffers and inverters, since the channels' spares join chains whose other flip-flops stand in the logic band, and the top's scan wire is 19,154 um against 17,147 um (design review, row W14).
- IR drop in the partition: the worst point stays at a clock buffer just east of the east register-file column (2.21 mV in r20, 3.17 mV now), where the grid is thinnest beside the macros, and the clock network draws 11% more.
- Partition trees: the flow sets the root delay in whole buffers of about 28 ps. On the new placement the clk tree takes no root buffer where it took one, and lands at 195.9 ps, and the ring_clk tree takes four where it took three, and lands at 166.2 ps, within 150 ps +- 25 ps. The top's ring_clk tree follows the later partition pins, so ring_clk insertion across both levels is 36 ps longer, far inside 600 ps.
- Overflow is lower at both levels, on edges that still have free tracks, and detailed routing closes with no marker.

ECO rehearsal
-------------

The stage (``eco/rehearsal.tcl``) starts from each level's routed database of this run, picks its targets from the timing of that database at SS and FF, edits the netlist, routes the changed nets and hands the database to the flow's final report and GDS merge as the variant ``eco``. Its report for each level:

.. code-block:: none

   qap_part, 29 clusters, 5,177 clk registers that are no synchronizer
   change 1: spare_0_inv0 and inv1 into the D net of u_capture.next_terms[2][29] (1.1 um away), setup 604.1 ps, hold 35.9 ps before
   change 2: spare_1_sdf0 takes its D from u_row_buffer.g_chain[3].pairs[3][63]/QN (13.8 um away), whose clock leads the spare's by 5.4 ps at FF
   link hold 34.9 ps at FF
   after: u_capture.next_terms[2][29]/D setup 574.6 ps, hold 45.3 ps
   after: spare_1_sdf0/D setup 576.9 ps, hold 34.9 ps

   qap_tile, 66 clusters, 6,149 clk registers that are no synchronizer
   change 1: spare_0_inv0 and inv1 into the D net of u_top.u_rows.partner_row[348] (3.4 um away), setup 530.4 ps, hold 108.2 ps before
   change 2: spare_1_sdf0 takes its D from u_top.u_evaluate.sum_west_1[50]/QN (14.6 um away), whose clock leads the spare's by -0.1 ps at FF
   link hold 49.8 ps at FF
   after: u_top.u_rows.partner_row[348]/D setup 503.0 ps, hold 129.9 ps
   after: spare_1_sdf0/D setup 564.6 ps, hold 49.8 ps

Both links met hold at FF, so no spare repaired them. The inverter pair costs its register 29.5 ps and 27.4 ps of setup at SS and gives it 9.4 ps and 21.7 ps of hold at FF. Every net that changes lay on M4 or below before the change: a first try on the tile picked a net routed on M5, whose old wire then changed M5, and the stage now passes over such nets and tie nets (specification, section Masks that an ECO may change).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qap_part``
     - ``qap_tile``
   * - nets routed anew (wiring comparison, and the frozen check's ``nets_rerouted``)
     - 6 of 18,708
     - 6 of 31,912
   * - layers of those routes
     - V1, M2, V2, M3, V3, M4
     - V1, M2, V2, M3, V3, M4
   * - GDS layers that differ from the base (XOR over the hierarchy)
     - M2, V1, V2, M3, V3, M4 (0.63 um2 together)
     - M2, V1, V2, M3, V3, M4 (1.09 um2 together)
   * - frozen: base layers, placement, clock tree, pins, outline, layers from V4 up
     - 0 changes
     - 0 changes
   * - time of the stage, 8 threads
     - 2.4 s, then 2 s of final report and 3 s of GDS merge
     - 3.7 s, then 4 s and 7 s
   * - setup at SS and hold at FF, sign-off
     - +47.8 ps, +12.6 ps
     - +29.0 ps, +17.0 ps
   * - clk mean and spread at the flip-flops, SS, flow report
     - 197.1 ps, 19.2 ps (as the base)
     - top 328.9 ps, 27.2 ps, skew across both levels 75.6 ps (as the base)
   * - DRC, router markers and the kit's deck
     - 0
     - 0

The partition's worst setup moves from +46.0 ps to +47.8 ps at the same endpoint, the ``scan_out[0]`` budget from ``ret_data[33]``, whose path the rehearsal does not touch. The cause of that move was not traced. The tile's moves by 0.1 ps. The scan shift test passes on both rehearsal netlists, with the spare flip-flop that now takes a register's output still in its chain (step ``scan_shift_eco``).

Not done in this run: flat timing of the rehearsal's netlists, which ``make signoff`` gains after this run, and the spare-cell tables of the hand-off package.
