r13: release 1.2, stop on a target cost as an ECO on the routed top
===================================================================

Release 1.2 adds ``TARGET_COST`` (0x11), ``OPTIONS`` (0x12, bit 0 ``STOP_ON_TARGET``) and ``STATUS`` bit 7 ``TARGET_MET`` to the top, and ends a run where a trial would start once ``BEST_COST`` is at or below the target. The change was made as a change after sign-off is made on a hardened block: an ECO on the routed top of release 1.1, with the partition untouched and no new layout.

Changes
-------

- The RTL, bench, model and document change is ``eco/target_stop.patch``, which ``make eco-source`` applies to a copy of the checkout in ``build/eco/source``. ``rtl/`` and ``constraints/`` stay those of 1.1, so ``make`` still rebuilds 1.1.
- The comparison of ``BEST_COST`` with ``TARGET_COST`` is a register in the run controller. A first version compared them in the cycle of the trial start, and the ECO's first timing put that comparison in front of the trial start's fan-out: -743.8 ps at SS, from ``u_top.u_cost.best_cost[4]`` through 12 levels of the comparison and an inverter with 33 loads into ``u_top.u_cooling.temperature[2]``. Registered, the comparison has a cycle of its own. ``BEST_COST`` settles two cycles after an accept and the configuration changes only outside a run, so the register is current wherever the stop is judged, which an assertion states.
- The patched RTL is synthesized as 1.1 was. Its registers are given the scan master and the chain link that they have in the routed top (``flow/qap_tile_target/scan_overlay.tcl``), and the five new registers join the chain of their clock leaf. The router's netlist update then proved 4,027 nets of the two netlists equal and brought in only the differing cones: 148 gates and 35 registers of the patched synthesis, 21 signals mended by a few gates, 533 nets with other pins.
- The update took out 63 start cells whose logic the new cones replaced. The ECO stage puts them back in their places on their old nets, unloaded, so that no start cell is removed.
- The new cells are legalized in free sites with every start cell locked. Fillers under and beside them are taken out first, and those that no new cell needed go back under their own names. 359 fillers of the start gave their sites to new cells.
- The scan enables of the new flip-flops first hung on a leaf of the ``scan_en`` tree, and sign-off's electrical check failed there: 43 pins over, worst ``target_cost[1]/SE`` at 0.409 ns against 0.32 ns. ``scan_en`` is constant in both modes, so repair does not see that load. They now hang on a buffer of their own.
- The new cells and their nets are repaired on the extracted wires with the start cells and their nets held, to a setup margin of 100 ps, and routed again incrementally.

The run
-------

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r13 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` ran on commit b9be891 in a fresh clone with an empty build folder, in 70 min 9 s. A second mutant draw of 4 threads ran beside it for its first eight minutes. It rebuilt 1.1, applied the ECO and ran every step::

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS qap_tile_target: 30 passed; not applicable: antenna, rebuilt, faults, record
   16 passed, 0 failed

The layouts, the package and the partition's sign-off took 19 minutes, the tile's sign-off 26, 1.1's own checks 0.5, the ECO with its package 7, its equivalence proof 1, its sign-off 17 and its own checks 0.5. Run times vary with the machine and what else runs on it: r12 took 31 min 11 s for the 1.1 part alone on this machine, and the same command on 31c4c75 took 65 min 42 s on another. The 1.1 package of r13 has the same GDS, netlists, SPEF, LEF, Liberty and SDC as the manifest of r12 (``doc/handoff_manifest.txt``). Only the tables and reports, which name their run, differ.

``signoff run signoff/qap_tile_target.toml --release -j 8`` then ran on that build::

   SIGNOFF PASS qap_tile_target: 31 passed; not applicable: antenna, rebuilt, faults

The release run took 15 min 33 s on 8 threads. At a release only the design's own bench counts: the ECO's draw catches 96.7% of all mutants and 95% of control mutants, with the tile's survivors 21 and 98.

Frozen check
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 280 (goal at most 460, twice the specification's estimate of 230)
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0
   * - ``nets_rerouted``
     - 787
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged, but for the 35 new clock sinks that ``except`` lists

The new cells by class, from the ECO stage's report: 35 scan flip-flops, 212 gates, 27 inverters, 6 buffers (one drives the new scan enables, five are repair buffers) and no tie cell. 63 start cells stay unloaded in place, and 359 fillers of the start gave up their sites.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - ECO (r13)
   * - setup, own, SS
     - +65.2 ps
     - +65.2 ps
   * - hold, own, FF
     - +17.7 ps
     - +15.4 ps
   * - setup, flat, SS
     - +65.2 ps
     - +65.2 ps
   * - hold, flat, FF
     - +12.7 ps
     - +9.9 ps
   * - ``clk`` insertion and skew, flat, SS
     - 329.4 ps, 31.4 ps
     - 330.8 ps, 32.7 ps
   * - ``ring_clk`` insertion and skew, flat, SS
     - 375.6 ps, 14.2 ps
     - 375.6 ps, 14.2 ps
   * - power on the workload (estimate)
     - 124.56 mW
     - 124.57 mW
   * - IR drop (estimate)
     - 0.99%
     - 0.99%
   * - placed cells of the top
     - 28,547
     - 28,827
   * - hold buffers, SLVT share
     - 3.8%, 5.5%
     - 3.8%, 5.5%
   * - ``bench_cycles``, swap, reject, latency
     - 47,770, 180, 45, 9
     - 47,770, 180, 45, 9
   * - ``bench_target_stop_extra_cycles``
     -
     - 0

The worst flat hold path of the ECO is new: ``unload_ready`` into ``u_top.u_registers.target_met/D`` at FF, +9.9 ps, 2.8 ps under 1.1's worst, since ``TARGET_MET`` is set by the last beat's move. The ECO stage repairs setup only. The flow's own final report reads the ECO's worst setup at +46.6 ps on ``u_top.u_station.reg_address[3]`` to ``core_read_data[23]``, whose one new cell is the OR that adds ``TARGET_COST`` to the read data. Sign-off and flat timing read that path above the worst one, +65.2 ps.

The scan shift simulation passed through all nine chains of the ECO's tile. The 35 new flip-flops are all on chain 2, which grows from 3,340 to 3,375 and now inverts its data. The other chains keep their lengths. The equivalence checker proved the ECO's netlist equal to the patched RTL in ``make signoff``, and after the run the release 1.1 netlist of the same build equal to its RTL, both with the partitions as black boxes compared at their pins.

What failed or went unchecked
-----------------------------

- The first ECO builds failed as described above (setup with the comparison in the trial start, the scan enable's slew) and were fixed before this run.
- A second mutant draw of the ECO's RTL (``--seed 2``, outside the sign-off) left six survivors in logic of release 1.1: ``u_part3.command_valid`` stuck at 1, ``u_top.u_accept.reset`` stuck at 0 in the pair count, a write-data bit of a register file stuck at 0, ``u_top.u_cost.compare_pending`` inverted (twice), and the ring-side reset of ``u_part3``'s station stuck at 0. They were not analysed. The sign-off's own draw left the tile's known survivors 21 and 98.
- The bench's author found the patched interface note silent on ``TEMPERATURE`` after a stop, at a level's end and with no trial. The note now states it (the temperature of the last trial done, 0 with none), as the RTL does. The bench checks the stop at a level's end and does not read ``TEMPERATURE`` after a run without trials, as in 1.1.
