Cassis-QAP releases
===================

Rebuilding a release
--------------------

Each release rebuilds from its commit, with the limits that were locked for it, which are committed there. A copy of the repository may lack the tags, so every release is given by the hash of its commit, with the tag beside it. Where the release run was made on an earlier commit, the commits between change nothing that the build reads, as the section of each release says.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Release run
     - Clock
   * - 2.0
     - 4f761cd
     - ``v2.0``
     - r29 on 7618e4d
     - 0.8 ns
   * - 1.5
     - 8dfed98
     - ``v1.5``
     - r24 on eb7c743
     - 0.8 ns
   * - 1.4
     - a1e9524
     - ``v1.4``
     - r22 on 56611ca
     - 0.8 ns
   * - 1.3
     - 240d264
     - ``v1.3``
     - r20 on 7e3b795
     - 0.8 ns
   * - 1.2
     - b9be891
     - ``v1.2``
     - r13 on b9be891
     - 1.0 ns
   * - 1.1
     - 14a6b62
     - ``v1.1``
     - r12 on 14a6b62
     - 1.0 ns
   * - 1.0
     - 72cfb85
     - ``v1.0``
     - r11 on 72cfb85
     - 1.0 ns

We rebuild a release in a fresh clone checked out at its hash, with the lock folder of that release beside the clone and an empty build folder, and run ``make signoff`` at the thread count of the release's own run, which was 8 for every release so far:

.. code-block:: none

   git checkout 4f761cd    # or 8dfed98, a1e9524, 240d264, b9be891, 14a6b62, 72cfb85
   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=NAME THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 8 --out build/release/qap_part
   signoff run signoff/qap_tile.toml --release -j 8 --out build/release/qap_tile

In release 1.5 the released top is the ECO's configuration, so the last line is ``signoff run signoff/qap_tile_frozen.toml --release -j 8 --out build/release/qap_tile_frozen`` there. Release 1.5 rebuilds only at 8 threads, since its first step compares the rebuilt base with release 1.4's manifest.

The lock check of ``signoff run`` compares the checkout's limits and locked files with the lock beside the clone. Run against a later lock, an earlier release fails that check wherever the locked files have changed since, while the other checks judge the release as built. The lock of release 2.0 holds the bench and its cases. A checkout of release 1.5 therefore fails it on the two bench files and on the case files that its bench patch adds, since release 1.5 kept those changes in a patch. A checkout of release 1.4 fails it on those files and more. Release 1.2 was an ECO on the routed top of release 1.1, and its own configuration ``signoff/qap_tile_target.toml`` is signed off at its commit as its section below says.

Open items
----------

Nothing is pending on the main line, and its run r30 missed no target (section Main line after release 2.0). These items are weak or not analysed:

- The clk skew across both levels is 70.7 ps of the 100 ps limit, which leaves 29.3 ps to chip integration. The SRAMs are clocked 43 to 59 ps ahead of the top's mean register arrival where the intended lead is 40 ps (run record r30; integration notes, section SRAM clocks).
- The top's spare area is 2.84% of its standard cells, 0.16 points under the 3% bar (run record r30).
- The spare reach has 4.3 um of margin to the 20 um bar for the partition's ``clk`` registers and 4.2 um at the top, and 6.4 um and 5.3 um for the ``ring_clk`` registers. The spares are fixed once legalized, so a later re-placement that moves registers far shows only in the spare check, which fails then (design review, row W8).
- No mutant of the sign-off's draws falls in the logic of ``FROZEN``. The bench's targeted mutants of that logic were caught in release 1.5, except three that no port shows (run record r23). The project's equivalence proofs run with registers free, so the value of ``FROZEN`` after reset rests on the four-state reset test, which reads it from the RTL and from the routed netlist.
- At a release only the design's own bench counts. Partition mutant 97 (``finalize_site`` set in reset) survives there and is caught by the extra bench ``part_ports_tb``. The tile's survivors 21, 98 and 105 are argued from the RTL in the mutant note, and 105 also survives the ring station unit bench.
- The tile's rehearsal sign-off takes the base partition's views, since the partition's rehearsal changes nothing at its ports. A real partition ECO brings new partition views and a new tile sign-off with it.
- A net that an ECO draws again must lie on M4 or below in the base. In r30, 7.1% of the partition's register D nets and 15.4% of the top's reach M5 or above, against 7.2% and 17.1% in release 2.0, and the partition's tie net ``spare_2_low`` reaches M5. A fix on such a net keeps its old wire or adds masks. The top's 189 scan links that touch a ``clk`` spare carry 135 buffers and inverters, and its 21 links that touch a ring spare 14 more (run record r30, section ECO reach; design review, row W14).
- The sign-off times an output budget from a reference register near the mean clock arrival. On the layouts of release 2.0 this gave each partition output 18.4 ps more than counting from the mean at SS and 9.4 ps at FF (run record r26). That analysis was not repeated on r30, where the flow's own report reads -9.3 ps at the partition's ``scan_out[1]`` and the sign-off +19.5 ps.
- The hand-off constraint files take one reference register for each clock, nearest the mean at SS and FF together. The sign-off reads each corner in a session of its own and may take another register there, so a port's slack under the package's files can differ from the sign-off's by a few tenths of a picosecond, at most 0.92 ps on the layouts of r30 (integration notes, section Port budgets).
- Placed at SS before setup repair, 22 endpoints of the top in 6 classes fail in r30, by 36.1 ps at worst on the evaluation's return sum, and the flow's repair closes them.
- One extraction of the assembled tile reads setup at SS 2.5 ps lower than flat timing's joined extractions in r28, and moves no verdict (run record r26). It is not part of ``make signoff``. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The partition unit bench ``part_tb`` sends a SITES right after a TRIAL only when the first anneal's last trial is rejected, which one of its three seeds shows. It still reads signals inside the partition.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- The sign-off's own RTL comparison leaves product bits in the partition and the top resting on random cycles. The equivalence proofs of both routed netlists in ``make signoff`` cover them.

Main line after release 2.0
---------------------------

The main line mends three faults of release 2.0 and is signed off in run r30 on commit 44370e8. It is not released. A user of release 2.0 sees these faults:

- A register read met by ``rst_n`` after the register bank served it can return DONE with 0x00000000, and a write met by ``ring_rst_n`` can reach the register bank with some address and data bits cleared, when ``clk`` runs slow. The read was seen with ``clk`` at 2.5 to 5 ns and the write at 8 and 12 ns.
- A load or result beat can move at the edge at which the stream logic takes the core reset, so the router counts a beat that the tile never takes.
- The package's constraint files source the sign-off installation by its path, so on a machine without it their read stops before any port delay is set.

On the main line the ring station's held fields take no reset, ``load_ready`` and ``unload_valid`` fall a cycle ahead of the stream logic's reset, and the package holds stand-alone constraint files that a check reads back with the installation hidden (interface note, section Resets; integration notes, section Changes from release 2.0). Both levels were laid out again from the changed RTL with the flow of release 2.0. ``make signoff`` passed 18 of 18 steps in 80 min 29 s, the release bars passed on both levels, and the figures are in run record r30.

Release 2.0
-----------

Release 2.0 is a new base on every mask. ``FROZEN`` moves from the metal-only ECO of release 1.5 into the RTL, with the function and the cycles that the interface note gives for release 1.5, and both levels are built again from that RTL at 0.8 ns in the outline, pins and partition places of release 1.5. The spares are placed again, and each level now also has spares in the ``ring_clk`` domain. The limits do not change.

Its release run r29 was made on commit 7618e4d. It is commit 4f761cd, tagged ``v2.0``, which adds the run's record and its hand-off tables. The commits after 7618e4d change only documents, run records and an analysis script that the build does not read.

What changed from 1.5
~~~~~~~~~~~~~~~~~~~~~

- ``FROZEN`` is written in the RTL as two registers of the run controller and one of the register bank (specification, section Frozen status bit). The bench and the cases of release 1.5 are folded in and locked, and the model gives the bit on every run. ``ID`` is unchanged, and the probe run of the interface note tells a release with the bit from one without it.
- The FROZEN ECO, its patches, its stage and its sign-off configuration leave the main line. Release 1.5 rebuilds from its commit.
- Each level gets ``ring_clk`` spare clusters of two scan flip-flops, an AO22, a NAND2, a NOR2, two inverters and their own ties: 3 in the partition and 8 at the top (specification, section Ring clock spares). The ``clk`` clusters keep the content, names and lattice of release 1.4. The spare check measures each clock domain against its own reach bar, and fails on four bad layouts.
- The ECO rehearsal adds a ring link at each level, routes only its 8 changed nets while every neighbouring net is held, and its sign-off configurations allow no cell change and at most 8 rerouted nets.
- After the top's clock tree, a late leaf climbs a level and an SRAM gate that overshoots its lead takes a pad buffer, which took the first build's clk skew across both levels from 111.4 ps to 85.0 ps in the clean build (run records r25 and r28).
- Every stage of the top reads the routed partition's views, so that the top is built one way from any starting state (run record r28).
- Every mask of both levels is new. The chains are stitched again, and the ring chain holds the ring spares.
- ``make signoff`` no longer compares a base with an earlier manifest and has no FROZEN steps. ``make ci`` has no step on a patched copy.
- The design review has rows Y1 to Y10.

The release run
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r29
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r29`` on 7618e4d, fresh clone, empty build folder, lock folder beside it
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 108 min 32 s with the build, alone on the machine
     - SIGNOFF PASS ``qap_part``, ``qap_tile``, ``qap_part_eco`` and ``qap_tile_eco``; 17 of 17 steps; ``runs/signoff.csv`` unchanged; package and tables written
   * - r29
     - ``signoff run --release`` on both levels, on the build of r29
     - 7 each, side by side
     - 9 min 18 s and 26 min 17 s
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)
   * - r29
     - ``make ci`` through ``.ci/run`` on 7618e4d, fresh clone, empty HOME, alone on the machine
     - 8
     - 17 min 19 s
     - 13 passed, 0 failed

The release run rebuilt the layouts of the clean build r28: the routed netlists, extractions and DEFs of both levels and the package's GDS, LEF, Liberty, netlists, extractions and constraints have the same SHA-256 sums (run record r29).

Figures beside 1.5
~~~~~~~~~~~~~~~~~~

The figures of 2.0 come from the clean build r28, which a fresh build of commit 58ad914 and the release run r29 reproduced exactly. The partition is the same in every 2.0 build. The analyses of run record r26 were made on the layouts of r25 to r27, whose top was placed with the placed partition's views (run record r28).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (r23, r24)
     - 2.0 (r28)
   * - setup at SS, partition, tile and flat
     - +46.0 ps, +29.0 ps, +28.3 ps
     - +46.0 ps, +23.2 ps, +34.0 ps
   * - hold at FF, partition, tile and flat
     - +12.6 ps, +16.9 ps, +8.7 ps
     - +11.5 ps, +14.0 ps, +10.4 ps
   * - workload
     - 48,163 cycles, 38,530.4 ns
     - the same (goal 39,800 ns)
   * - power on the workload, partition and tile (estimates)
     - 29.76 mW, 142.28 mW
     - 29.83 mW, 142.52 mW (goals 35.6 mW and 171 mW)
   * - static IR drop, partition and tile (estimates)
     - 0.45%, 1.14%
     - 0.47%, 1.14%
   * - clk insertion and skew across both levels, SS
     - 340.2 ps, 65.9 ps
     - 364.0 ps, 85.0 ps
   * - ring_clk insertion and skew across both levels, SS
     - 399.4 ps, 12.3 ps
     - 408.8 ps, 21.3 ps
   * - partition clk and ring_clk insertion, own sign-off run, mean at SS
     - 195.9 ps, 166.2 ps
     - 198.1 ps, 164.0 ps
   * - hold buffers, partition and top
     - 1.9%, 4.5%
     - 2.0%, 4.7%
   * - SLVT share, partition and top
     - 7.4%, 10.3%
     - 9.1%, 8.8%
   * - cells of the tile, placed
     - 100,418 for the function and 3,094 spares
     - 101,247 for the function and 3,274 spares
   * - synthesized cells, partition and top
     - 15,303, 23,147 (patched RTL)
     - 15,303, 23,213
   * - spare area, partition and top
     - 1.81%, 2.69%
     - 1.92%, 2.87%
   * - spare reach, clk and ring_clk
     - partition 16.3 um, top 26.8 um after the ECO, no ring spares
     - partition 16.2 and 14.6 um, top 15.7 and 15.3 um
   * - DRC, the kit's deck
     - 0
     - 0
   * - swap, reject and latency cycles
     - 180, 45, 9
     - 180, 45, 9
   * - mutants at the release bar, partition and tile
     - 100% and 95%, 96.7% and 95%
     - 100% and 95%, 96.7% and 95%
   * - ECO
     - 28 nets rerouted on the top
     - rehearsal only, 8 nets at each level

The top's setup at SS is 5.8 ps lower than in 1.5. Its worst paths are those of the flow's repair at the same 40 ps margin, on a placement that the new cells and the ring clusters changed. The skew is wider because the top's registers spread over 50.8 ps, against 27.2 ps, with the latest in the east channel, and the four SRAMs stand 49 to 54 ps ahead of the top's mean, where the intended lead is 40 ps (run records r25 and r28).

Release 1.5
-----------

Release 1.5 adds one sticky status bit, ``FROZEN`` in bit 3 of ``STATUS``, to the routed top of release 1.4 by a metal-only ECO on the top's spare cells. The bit is set when a temperature level completes all ``STEPS`` of its trials without an accepted trial, so that a host can start the next run hotter (specification, section Frozen anneal, and the interface note, section Run). It is commit 8dfed98, tagged ``v1.5``. Its release run r24 was made on commit eb7c743, and the commits after it up to the tag change only documents, the hand-off tables of r24 and its run record.

The base of the release is release 1.4, rebuilt by ``make`` from the locked files of commit a1e9524. The first step of ``make signoff`` compares that base with release 1.4's hand-off manifest at that run's 8 threads, and the ECO is a scripted stage on the base's routed top. The partition, its views and its GDS are those of release 1.4.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

- ``STATUS`` bit 3 is ``FROZEN``. ``ID`` is unchanged, and a host tells 1.5 from earlier releases by a probe run that must freeze (interface note, section Top registers (station 4)).
- The RTL change and the bench change are patches, ``eco/frozen_rtl.patch`` and ``eco/frozen_bench.patch``, that ``make`` applies to a copy of the checkout. The locked RTL, bench and cases are those of release 1.4 and still pass on the base. The model gives the new bit behind a switch.
- The ECO (``eco/frozen.eco``, applied by ``eco/frozen.tcl``) rewires 14 spare cells of clusters 21 and 25 and draws 28 nets again on M2 to M4, while the wires of every neighbouring net are held. No cell is added, removed, moved or resized.
- Masks that changed: V1, M2, V2, M3, V3 and M4 of the top. Every other mask of the top and every mask of the partition are those of release 1.4.
- The ECO has its own sign-off configuration, ``signoff/qap_tile_frozen.toml``, with the locked limits of ``qap_tile``, the patched RTL and bench, and a frozen table from the 1.4 routed DEF. It is the released top.
- ``make signoff`` adds the base check, the ECO's stage, its stream comparison, model tests, sign-off run, equivalence proof, flat timing, scan shift, reset and latency tests and spare check, and builds the hand-off package from the ECO's top and the 1.4 partition. ``make ci`` adds the ECO's function step.
- The design review has rows X1 to X11.

The release run
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r24
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r24`` on eb7c743, fresh clone, empty build folder, lock folder beside it
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 2 h 6 min with the build, beside CI and, for its last 12 minutes, the release bars
     - the base equal to release 1.4's manifest; SIGNOFF PASS ``qap_part``, ``qap_tile``, ``qap_part_eco``, ``qap_tile_eco`` and ``qap_tile_frozen``; 27 of 27 steps; ``runs/signoff.csv`` unchanged; package and tables written
   * - r24
     - ``signoff run --release`` on ``qap_part`` and ``qap_tile_frozen``, on the build of r24
     - 4 and 6, side by side
     - 13 min 47 s and 29 min 45 s
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile_frozen`` (31 passed)
   * - r24
     - ``make ci`` through ``.ci/run`` on eb7c743, fresh clone, empty HOME, beside the release run
     - 4
     - 31 min 48 s
     - 14 passed, 0 failed

The release run rebuilt the base of release 1.4 and the ECO of run r23: the base check found its 11 views equal to release 1.4's manifest, and the package's views equal those of r23's build. Its hand-off package holds the ECO's top and the 1.4 partition, and its manifest lists the partition's views and the top's LEF and constraints as equal to release 1.4's, and the top's GDS, netlist, extraction and Liberty views as different.

Figures beside 1.4
~~~~~~~~~~~~~~~~~~

The partition of 1.5 is that of 1.4, so its figures are 1.4's. The top's figures are those of the ECO's sign-off configuration ``qap_tile_frozen`` against ``qap_tile`` of 1.4 (run records r23 and r24).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (r22)
     - 1.5 (r24)
   * - setup at SS, partition, tile and flat
     - +46.0 ps, +29.1 ps, +28.1 ps
     - +46.0 ps, +29.0 ps, +28.3 ps
   * - hold at FF, partition, tile and flat
     - +12.6 ps, +17.0 ps, +9.5 ps
     - +12.6 ps, +16.9 ps, +8.7 ps
   * - workload
     - 48,163 cycles, 38,530.4 ns
     - the same (goal 39,800 ns)
   * - power on the workload, partition and tile (estimates)
     - 29.76 mW, 142.28 mW
     - the same (goals 35.6 mW and 171 mW)
   * - static IR drop, partition and tile (estimates)
     - 0.45%, 1.14%
     - the same
   * - clk insertion and skew across both levels, SS
     - 340.2 ps, 65.8 ps
     - 340.2 ps, 65.9 ps
   * - ring_clk insertion and skew across both levels, SS
     - 399.4 ps, 12.3 ps
     - the same
   * - DRC, the kit's deck
     - 0
     - 0
   * - cells of the tile, placed
     - 100,418 for the function and 3,094 spares
     - the same cells, 14 of the top's spares now in use
   * - spare reach at the top
     - 15.6 um, every cluster complete
     - 26.8 um to the 64 complete clusters left, 225 registers beyond 20 um
   * - swap, reject and latency cycles
     - 180, 45, 9
     - 180, 45, 9
   * - mutants at the release bar, partition and tile
     - 100% and 95%, 96.7% and 95%
     - the same, with the patched RTL at the top
   * - ECO
     - rehearsal only
     - 28 nets rerouted, no cell changed, masks V1, M2, V2, M3, V3 and M4 of the top, stage 7.4 s

Listed misses and weak items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No target is missed and ``signoff/pending`` has no rows. These were the release's weak items, the ECO's own and those of release 1.4 that still stood then:

- After the ECO, 225 of the top's registers are more than 20 um from a complete spare cluster, 26.8 um at most (the specification at 8dfed98, section Spares left). The 20 um bar holds for the base, which placed the spares, and a later ECO near the register bank, the ring station's core side, the cooling unit or the run controller reaches further.
- No mutant of the sign-off's draws fell in the ECO's new logic. The bench's own targeted mutants of it were caught, but for three that no port shows (run record r23).
- The ECO's equivalence proof runs with registers free, as for release 1.4, so the value of ``FROZEN`` after reset rests on the four-state reset test. The latency bench reads RTL signals and runs on the patched RTL, not on the ECO's netlist.
- The reach of the base has 3.7 um of margin in the partition and 4.4 um at the top against the 20 um bar. The spares are fixed in place once legalized, but no build since has placed the design again after the tree, so a re-placement that moves registers far would show only in the spare check, which fails then (design review, row W8).
- There is no ``ring_clk`` spare, so a fix that needs new state in the ring domain waits for a new base.
- The top's spares in the channels join chains whose other flip-flops stand in the logic band. The 196 scan links that touch a spare carry 150 buffers and inverters (design review, row W14).
- The tile's rehearsal sign-off takes the base partition's views, since the partition's rehearsal changes nothing at its ports. Flat timing runs on both rehearsal netlists with the changed partition in all four places. A real partition ECO brings new partition views and a new tile sign-off with it.
- A net that an ECO draws again must lie on M4 or below in the base. 6.4% of the partition's register D nets and 15.8% of the top's reach M5 or above, and a fix on such a net keeps its old wire or adds masks.
- The sign-off times an output budget from a reference register near the mean clock arrival, at that register's late arrival for setup and its early one for hold, which gave each partition output 18.1 ps more than counting from the mean in release 1.3 (run record r18). That analysis was not repeated on the layouts of 1.4 or 1.5.
- Placed at SS before setup repair, the top failed 16 endpoints of the broadcast's DATA beat in release 1.3, which the flow's repair closed (run record r19). The trace was not repeated on 1.4 or 1.5.
- Clocking the SRAMs ahead of their inputs widens the clk skew across both levels to 65.9 ps of the 100 ps limit, leaving 34.1 ps to chip integration (integration notes, section SRAM clocks).
- At a release only the design's own bench counts. Partition mutant 96 (``finalize_site`` set in reset) survives there and is caught by the extra bench ``part_ports_tb``. The tile's survivors 21 and 98 are argued from the RTL in the mutant note. The second draws are settled there as for release 1.3.
- The partition unit bench ``part_tb`` sends a SITES right after a TRIAL only when the first anneal's last trial is rejected, which one of its three seeds shows. It still reads signals inside the partition.
- Macro paths, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off. No limit asks for it and the sign-off does not judge crosstalk. Glitch noise is not analysed.
- One extraction of the assembled tile moved no verdict on the layouts of r16, with setup at SS 2.5 ps lower than flat timing's joined extractions. It was not repeated on 1.4 or 1.5. There are no capture-mode constraints, and M8/M9 chip wiring over the tile is not analysed.
- The sign-off's own RTL comparison leaves 88 product bits in the partition and 14 in the top resting on random cycles. The equivalence proofs of both routed netlists in ``make signoff`` cover them.
- Releases 1.0 to 1.4 were not rebuilt for this release.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells in the base layers of both levels, so that a fault found after the base masks are made can be fixed on six metal and via masks. It is commit a1e9524, tagged ``v1.4``. Its release run r22 was made on commit 56611ca, and the commits after it up to the tag change only documents, the hand-off tables of r22 and its run record, so that nothing that the build reads changes. The RTL, the constraints, the bench, the limits, the outline, the pins and the partition places are those of release 1.3, and so are the function and every cycle count.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- Spare clusters in both levels: 29 in the partition and 66 at the top, each of 17 RVT cells with its own tie cells (specification, section Spare cells). Their places are in the hand-off package's spare-cell tables, and the integration notes (section Spare cells) say how an ECO uses them.
- The spare scan flip-flops are clocked from the ungated ``clk`` and stitched into the ``clk`` chains, which are longer by them.
- A spare check in ``make signoff`` and in CI counts each level's spares, their area share and their reach, and fails outside the specification's bars and on a layout with one cluster removed.
- A metal-only ECO rehearsal on copies of both routed levels is a stage of ``make signoff``, with its own sign-off configuration at each level, a frozen table, the scan shift test and flat timing on its netlists, and a comparison of its streams with the base's (run record r21).
- Each level's sign-off configuration takes its checks from a common file, which the rehearsal's configuration shares.
- The design review has rows W1 to W15 for the spares and the rehearsal.

The release run
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r22
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r22`` on 56611ca, fresh clone, empty build folder, lock folder beside it
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 71 min 36 s
     - SIGNOFF PASS ``qap_part`` (28 passed), ``qap_tile`` (29), ``qap_part_eco`` (29) and ``qap_tile_eco`` (30), 17 of 17 steps, ``runs/signoff.csv`` unchanged, package and tables written
   * - r22
     - ``signoff run --release`` on both levels, on the build of r22
     - 8
     - 23 min 51 s for both
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)
   * - r22
     - ``make ci`` through ``.ci/run`` on 56611ca, fresh clone, empty HOME, beside the release run
     - 4
     - 15 min 9 s
     - 13 passed, 0 failed

The release run rebuilt the layouts of run r21: the routed DEF and netlists, the partition's views and the package's GDS, LEF, Liberty, netlists and extractions have the same SHA-256 sums, and every figure is the same.

The recorded figures of all four configurations were written in run r21 and committed before the release run, which left ``runs/signoff.csv`` unchanged (design review, row W3). The run record ``runs/r22_release.rst`` gives the release run, and ``runs/r21_spares_signoff.rst`` every figure against release 1.3 with the causes of those that moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r20)
     - 1.4 (r22)
   * - setup at SS, partition, tile and flat
     - +28.7 ps, +31.1 ps, +28.1 ps
     - +46.0 ps, +29.1 ps, +28.1 ps
   * - hold at FF, partition, tile and flat
     - +12.6 ps, +15.3 ps, +12.6 ps
     - +12.6 ps, +17.0 ps, +9.5 ps
   * - workload
     - 48,163 cycles, 38,530.4 ns
     - the same (goal 39,800 ns)
   * - power on the workload, partition and tile (estimates)
     - 29.61 mW, 141.33 mW
     - 29.76 mW, 142.28 mW (goals 35.6 mW and 171 mW)
   * - die area, partition and tile
     - 6,692.3 um2, 49,362 um2
     - the same
   * - clk insertion and skew across both levels, SS
     - 349.3 ps, 75.5 ps
     - 340.2 ps, 65.8 ps
   * - ring_clk insertion and skew across both levels, SS
     - 363.6 ps, 10.6 ps
     - 399.4 ps, 12.3 ps
   * - partition clk and ring_clk trees, own run
     - 210.0 ps, 143.6 ps
     - 195.9 ps, 166.2 ps
   * - hold buffers, partition and top
     - 2.4%, 4.5%
     - 1.9%, 4.5%
   * - SLVT cells, partition and top
     - 10.1%, 8.7%
     - 7.4%, 10.3%
   * - static IR drop, partition and tile (estimates)
     - 0.35%, 1.13%
     - 0.45%, 1.14%
   * - spare area and reach, partition and top
     - none
     - 1.81% and 16.3 um, 2.69% and 15.6 um (bars 1% to 3% and 20 um)
   * - placed standard cells in the tile
     - 100,920
     - 100,418 for the function and 3,094 spares
   * - swap, reject and latency cycles
     - 180, 45, 9
     - 180, 45, 9
   * - mutants at the release bar, partition and tile
     - 100% and 95%, 96.7% and 95%
     - 100% and 95%, 96.7% and 95%
   * - ECO rehearsal, partition and tile
     -
     - SIGNOFF PASS with the frozen table, 6 nets routed anew at each level, streams different on V1 to V3 and M2 to M4 alone

Listed misses and weak items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No target is missed. The README and the integration notes list the weak items of release 1.3 that still stand, with the figures of 1.4, and these of the spares:

- The reach has 3.7 um of margin in the partition and 4.4 um at the top. No build since the spares were fixed in place has placed the design again after the tree, which once moved registers up to 24.7 um (design review, row W8).
- There is no ``ring_clk`` spare.
- The channels' spares join chains whose other flip-flops stand in the logic band, at a cost of 150 buffers and inverters on the top's scan links (design review, row W14).
- A net that an ECO draws again must lie on M4 or below in the base, which 6.4% of the partition's register D nets and 15.8% of the top's do not.
- The tile's rehearsal sign-off takes the base partition's views.
- The analyses of release 1.3's output budgets (run record r18), DATA beat repair (run record r19) and assembled-tile coupling were not repeated on the layouts of 1.4, and releases 1.0 to 1.3 were not rebuilt for this release.

Release 1.3
-----------

Release 1.3 is the 1.25 GHz grade: the function of release 1.2 with ``clk`` at 0.8 ns in place of 1.0 ns. It is commit 240d264, tagged ``v1.3``. Its release run was made on commit 7e3b795, and the commits after it up to the tag change only documents, run records with the analysis script of record r19, and the committed hand-off tables (``git diff 7e3b795 v1.3`` shows no other file), so that nothing that the build reads changes. The workload takes 48,163 cycles, 38,530.4 ns, against 47,770 ns in release 1.2, so the tile does the same work 1.24 times as fast. Ports, pins, outline, the partition places, the register map and the cycle counts of a trial are those of release 1.2.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- The stop on a target cost, an ECO on the routed top in release 1.2, is part of the RTL, the bench, both reference models and the documents. The ECO's patch, stage, configuration and make and CI steps are gone.
- The noise unit holds T and its odd multiples 3T, 5T and 7T in registers one cycle behind the temperature, so that each digit's product is a choice among registers. Before, synthesis could not fit the 32 x 3 product in 0.8 ns and relaxed the whole top's clock behind it (run record r14). An assertion states that the multiples are current wherever they are read.
- The load unit forms the first position, the count's increment and the matrix-write decode from registers alone, so that ``load_valid`` only enables them.
- Synthesis runs at its high effort.
- Port budgets at 0.8 ns: the partition's ``bcast``, ``scan_in`` and ``ret`` split the 770 ps of a cycle as 490 ps outside and 280 ps inside, ``scan_out`` has 600 ps outside, and ``bcast`` has a minimum input delay of 40 ps. The tile's ``rst_n`` is bounded to 800 ps (specification, section Port budgets).
- After the tile's tree is built, each SRAM's clock gate climbs the register tree until the macro is clocked at least 40 ps ahead of the top's mean register arrival. This removed the 676 hold buffers on the SRAMs' write data and uses 40.5 ps of the clock skew allowed across both levels (integration notes, section SRAM clocks).
- The partition's clock root delay is aimed 10 ps above its insertion budget, so that the tree lands inside 200 ps within 25 ps in flat timing too.
- The bench takes a trial's cycles from one set of stage constants that mirror the specification's cycle table, predicts the CLEAR's effect edge at any ratio of the two clocks, and times ``reset_both`` by the actual periods (run record r15). The partition unit bench follows the partition timing contract at 0.8 ns (design review, row V1).
- New extra benches: ``best_cost_tb`` at the tile, ``part_trial_tb`` and ``part_ring_tb`` at the partition (mutant note).
- ``make signoff`` proves both routed netlists equal to the RTL, the tile with its partitions as black boxes, and runs the hand-off as a step of its own.
- The flat clock arrivals count each memory clock pin once, as a memory, and the clock check gives each memory pin against its level's flip-flop mean.
- The locked limits carry the grade's outline as a goal on ``die_area_um2``, and the bench is locked with its cases.

The release run
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r20
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r20`` on 7e3b795, fresh clone, empty build folder, lock folder beside it
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 34 min 25 s
     - SIGNOFF PASS ``qap_part`` (28 passed) and ``qap_tile`` (29 passed), 10 of 10 steps, the equivalence proofs of both routed netlists among them, package and tables written
   * - r20
     - ``signoff run --release`` on both levels, on the build of r20
     - 8
     - 23 min 40 s for both
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)
   * - r20
     - ``make ci`` through ``.ci/run`` on 7e3b795, fresh clone, empty HOME
     - 8
     - 10 min 53 s
     - 11 passed, 0 failed

The release run rebuilt the layouts of the sign-off run r17 (commit 1791bec): the GDS, LEF, netlists and extraction of both levels have the same SHA-256 sums, and every figure is the same. The run record ``runs/r20_release.rst`` gives the figures with their sources, coverage and the mutant figures of both draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (r13, 1.0 ns)
     - 1.3 (r20, 0.8 ns)
   * - setup at SS, partition, tile and flat
     - +68.8 ps, +65.2 ps, +65.2 ps
     - +28.7 ps, +31.1 ps, +28.1 ps
   * - hold at FF, partition, tile and flat
     - +12.7 ps, +15.4 ps, +9.9 ps
     - +12.6 ps, +15.3 ps, +12.6 ps
   * - workload
     - 47,770 cycles, 47,770 ns
     - 48,163 cycles, 38,530.4 ns (goal 39,800 ns)
   * - power on the workload, partition and tile (estimates)
     - 25.89 mW, 124.57 mW
     - 29.61 mW, 141.33 mW (goals 35.6 mW and 171 mW)
   * - die area, partition and tile
     - 6,692.3 um2, 49,362 um2
     - the same (goals 6,625 to 6,700 um2 and 48,870 to 49,400 um2)
   * - clk insertion and skew across both levels, SS
     - 330.8 ps, 32.7 ps
     - 349.3 ps, 75.5 ps
   * - ring_clk insertion and skew across both levels, SS
     - 375.6 ps, 14.2 ps
     - 363.6 ps, 10.6 ps
   * - hold buffers, partition and top
     - 2.5%, 3.8%
     - 2.4%, 4.5%
   * - SLVT cells, partition and top
     - 2.8%, 5.5%
     - 10.1%, 8.7%
   * - static IR drop, partition and tile (estimates)
     - 0.27%, 0.99%
     - 0.35%, 1.13%
   * - synthesized cells, partition and top
     - 15,235, 22,666
     - 15,303, 23,403
   * - placed standard cells in the tile
     - 100,691
     - 100,920
   * - swap, reject and latency cycles
     - 180, 45, 9
     - 180, 45, 9
   * - mutants at the release bar, partition and tile
     - 100% and 95%, 96.7% and 95%
     - 100% and 95%, 96.7% and 95%

Placed timing of the broadcast's DATA beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed at SS before setup repair, the top fails setup at 16 endpoints of the broadcast's DATA beat, from ``u_broadcast.beat`` through the 64-way choice of the row registers into ``bcast_data``. Two of them lie beyond 5% of the period, the worst at -57.6 ps. The RTL is frozen, so the flow's repair closes the class, and run record r19 traces its 16 paths through the stages on the layouts of r17, which the release run repeats:

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Class worst
     - Mean of the 16 paths
   * - placed, before repair
     - -57.6 ps
     - -20.5 ps
   * - clock tree and its repair
     - +37.5 ps
     - +94.9 ps
   * - global route
     - +35.2 ps
     - +70.9 ps
   * - routed, extracted
     - +44.5 ps
     - +80.6 ps

Routed, none of the class's 84 endpoints is within 40 ps. Of the mean gain of 101.0 ps on the 16 paths, sizing gives 49.6 ps, Vt swaps 26.8 ps (SLVT cells on those paths go from 72 of 287 to 103 of 297), the extraction against the placement estimate 9.7 ps, placement moves 9.0 ps, added buffers and rebuilt logic 8.3 ps, and the clock -2.4 ps, so no useful skew is taken. On the worst path, from ``beat[0]`` to ``bcast_data[34]``, Vt swaps give 59.4 ps and sizing 51.1 ps of its 146.3 ps.

Listed misses and weak items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No target is missed. These items are weak or not analysed, and the README and the integration notes list them too.

- The sign-off times an output budget from a reference register near the mean clock arrival, at its late arrival for setup and its early one for hold. Each partition output gets 18.1 ps more than when counted from the mean, as the specification's budgets are. Counted from the mean, the worst output, ``scan_out[1]``, has +10.6 ps of setup, and every output at least +73 ps of hold (run record r18). The tile's own outputs were not timed from their mean.
- The DATA beat class closes only by the flow's repair (above).
- The SRAMs clocked ahead use 40.5 ps of the 75.5 ps of clk skew across both levels, leaving 24.5 ps of the 100 ps limit to chip integration (integration notes, section SRAM clocks).
- At the release bar, partition mutant 96 and tile mutants 21 and 98 survive. 96 is caught by the extra bench ``part_ports_tb``, and 21 and 98 are argued from the RTL in the mutant note. Every survivor of the second draws is caught by an extra bench or argued there, except the partition's mutant 30 of that draw, which ``part_ports_tb`` catches and which was not analysed at the tile's ports.
- Macro timing, power and IR drop rest on typical-only views and the stated macro power, so those figures are estimates.
- The router's buffering against crosstalk is off, and crosstalk delay and glitch noise are not analysed. There are no capture-mode constraints, and chip wiring over the tile on M8 and M9 is not analysed.
- The partition unit bench ``part_tb`` sends a SITES right after a TRIAL in one of its three seeds only, and reads signals inside the partition.

Erratum
~~~~~~~

The message of commit 1791bec, which declares the RTL freeze, names the frozen RTL as that of commit 052e882. No commit of that hash is in the history, since the history was rewritten after the message was written. The frozen RTL is that of commit 7b85a68, the last change to ``rtl/``, and ``rtl/`` of 1791bec and of release 1.3 is the same as at 7b85a68. The specification (section RTL freeze) names 7b85a68.

Run record r16 says that all 16 placed endpoints of the broadcast's DATA beat miss 5% of the period and that the class ends at +28.1 ps in flat timing. Two of them lie beyond -40 ps, and the class ends at +44.5 ps routed (run record r19). +28.1 ps is the flat worst, from ``unload_ready`` into ``unload_data``.

Run record r17 gives the partition's mutant figures as 100% of all and 100% of control mutants by the design's own benches. Those figures count the extra benches. The design's own bench alone catches 100% of all and 95% of control mutants, with mutant 96 surviving, as the release bar of r20 shows.

Release 1.2
-----------

Release 1.2 adds a stop on a target cost. It is commit b9be891, tagged ``v1.2``. A run with ``STOP_ON_TARGET`` set in ``OPTIONS`` (0x12) ends where a trial would start, in the first trial's start cycle or in a trial's completion cycle, once ``BEST_COST`` is at or below ``TARGET_COST`` (0x11), and ``STATUS`` bit 7 ``TARGET_MET`` tells that it did. With the stop never armed the tile runs exactly as release 1.1, and the bench of 1.1 passes on its netlists unchanged.

The change was made as an ECO on the routed top of release 1.1, with the partition untouched:

- ``eco/target_stop.patch`` changes the RTL, the bench, both reference models, the interface note and the specification. ``make eco-source`` applies it to a copy of the checkout, whose RTL is synthesized for the equivalence proofs and as the source of the new logic. ``rtl/`` and ``constraints/`` stay those of 1.1, and ``make`` still rebuilds 1.1 with the same GDS streams.
- A scripted stage (``flow/qap_tile_target/eco.tcl``) brings the patched netlist's function to the routed top, keeps every start cell in place, legalizes the new cells in free sites, repairs them and routes the changed nets. The flow's final report and GDS merge then finish it as the variant ``target``.
- ``signoff/qap_tile_target.toml`` signs the ECO's tile off with the limits of the tile, a frozen start (the routed top of 1.1), and goals of its own: no start cell moved, at most 460 cells added, and no cycle added by the stop.
- The hand-off package of the ECO's tile is built by ``make handoff TILE_VARIANT=target`` into ``build/handoff_target/``. Both packages now hold the tile's LEF and a timing view for each corner. The tile's LEF and pins are those of 1.1.

Other changes since 1.1:

- The equivalence checker proves the routed tile of either release against its RTL, with the partitions as black boxes compared at their pins.
- The session results of the budget table name constraint files from the checkout, so that the package's checksums do not depend on where the checkout lies.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r13
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r13`` on b9be891, fresh clone, empty build folder
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 70 min 9 s
     - SIGNOFF PASS ``qap_part``, ``qap_tile`` and ``qap_tile_target``, 16 of 16 steps, both packages written
   * - r13
     - ``signoff run signoff/qap_tile_target.toml --release`` on the build of r13
     - 8
     - 15 min 33 s
     - SIGNOFF PASS ``qap_tile_target`` (31 passed), at 96.7% of all and 95% of control mutants by its own bench

Run times depend on the machine and on what else runs there. On this machine the 1.1 part of ``make signoff`` took 31 min in r12 and 45 min in r13, which shared its first minutes with another run, and the same command on 31c4c75 took 65 min 42 s on another machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - 1.2, ECO (r13)
   * - setup, own and flat, SS
     - +65.2 ps, +65.2 ps
     - +65.2 ps, +65.2 ps
   * - hold, own and flat, FF
     - +17.7 ps, +12.7 ps
     - +15.4 ps, +9.9 ps
   * - power on the workload (estimate)
     - 124.56 mW
     - 124.57 mW
   * - placed standard cells of the top
     - 28,547
     - 28,827
   * - cells added, removed, resized, moved
     -
     - 280, 0, 0, 0
   * - scan chains
     - eight of 3,340 and a ring chain of 1,475
     - chain 2 of 3,375, inverted, the rest as in 1.1

The run record ``runs/r13_eco.rst`` gives the ECO's steps, the frozen check, the cells by class and what went unchecked.

Release 1.1
-----------

Release 1.1 recovers power. It is commit 14a6b62, tagged ``v1.1``. Each memory port is clocked through a gate of its own in its wrapper, so that a register file's read or write port and an SRAM see a clock edge only in a cycle that uses them. The macro views charge their clock energy on every edge whatever the enables say, and at 1.0 the 20 memories drew 96.8 mW in every cycle, 57% of the tile. The function, the ports, the cycle counts and every limit and goal are those of 1.0.

Other changes since 1.0:

- The tile's clock tree takes the SRAMs behind their gates as sinks of the register tree, in place of the hook that joined their pins to a register leaf after the tree.
- After the tree the flow repairs the ``scan_en`` and ``test_mode`` buffer trees with their wires estimated, since the estimate leaves out the wires of nets held constant and sign-off had found an inverter tree over its slew limit.
- The router's buffering against crosstalk is off. No limit asks for it, and at the tile it had made a third of the cells added after synthesis.
- The macro models and a bound checker fail when a memory port's clock and its enable disagree.
- Flat timing runs once in ``make signoff`` and serves the flat timing check, the clock-latency table and the flat timing reports. The budget table takes a third less time. The committed tables, excerpt and manifest print paths from the checkout and are copied by ``make handoff-doc``.
- ``make cell-growth`` and ``make memory-gates`` report the cells gained after synthesis by class and the gating checks of the memory gates.

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r12
     - ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r12`` on 14a6b62, fresh clone, empty build folder
     - 8 (``THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4``)
     - 31 min 11 s
     - SIGNOFF PASS on both levels, 8 of 8 steps, package and tables written
   * - r12
     - ``signoff run --release`` on both levels, on the build of r12
     - 8
     - 21 min 10 s for both
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r11)
     - 1.1 (r12)
   * - power on the workload, partition and tile
     - 34.40 mW, 169.78 mW
     - 25.89 mW, 124.56 mW
   * - setup, partition and tile
     - +67.9 ps, +61.8 ps
     - +68.8 ps, +65.2 ps
   * - hold, partition and tile
     - +13.9 ps, +16.3 ps
     - +12.7 ps, +17.7 ps
   * - placed standard cells, partition and top
     - 18,064, 37,727
     - 17,966, 28,547

The power figures rest on the typical-only macro views and are estimates. The run record ``runs/r12_release.rst`` gives power by class and by memory, power with few accepts, and the cell breakdown. The rebuild command, the package and its folders are as for 1.0 below, with ``HANDOFF_RUN=r12``.

Release 1.0
-----------

Release 1.0 is the Cassis-QAP tile at full size, signed off at both levels, with the package that chip integration takes. It is commit 72cfb85, tagged ``v1.0``. Its layouts are the same as those of commit 5c3c732, since the later commits change only the hand-off scripts, flat timing in shift mode and the documents.

Contents
~~~~~~~~

- RTL of both levels (``rtl/``), the bit-exact model (``model/``), the self-checking testbench (``tb/``) and the project's own tests (``tests/``).
- Constraints by mode (``constraints/``), the flow's scripts and settings for each level (``flow/``), and the sign-off configuration with the locked limits (``signoff/``).
- The specification, the interface note, the design review, these notes and the integration notes (``doc/``).
- The run table and records (``runs/``).
- The hand-off package, which ``make handoff`` builds and ``doc/handoff_manifest.txt`` lists with each file's size and SHA-256:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``qap_part/``
     - GDS, netlist, SPEF, SDC of each mode, the abstract's LEF, and Liberty at slow, typical and fast
   * - ``qap_tile/``
     - GDS with the partition merged under its four instances, netlist, SPEF, SDC of each mode
   * - ``tables/``
     - the partition budget table and the clock-latency table
   * - ``flat_timing/``
     - for each mode and corner, the summary and the worst 20 setup and 20 hold paths, with paths that cross a partition edge marked

The kit's extraction rules hold one corner, so each level has one SPEF, which every timing corner reads. The GDS streams in the package have every date record set to 1 January 1970, or to ``SOURCE_DATE_EPOCH``, so that two builds of the same layout give the same stream.

Rebuilding
~~~~~~~~~~

Every view and table rebuilds from a clean checkout with one command, on this machine's tools (see ``tools/README.rst``)::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r11 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4

It builds both levels to GDS, the partition first, writes the hand-off package into ``build/handoff/``, runs the sign-off command on each level, and then runs the project's own checks. ``make handoff HANDOFF_RUN=NAME`` builds the package alone. The release bars are ``signoff run signoff/qap_part.toml --release`` and then ``signoff run signoff/qap_tile.toml --release``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r11
     - ``make signoff`` on 72cfb85, fresh clone, empty build folder
     - 8
     - 34 min 58 s
     - SIGNOFF PASS on both levels, 8 of 8 steps, package and tables written
   * - r10
     - ``make signoff`` on 5c3c732, fresh clone, empty build folder
     - 8
     - 29 min 37 s
     - SIGNOFF PASS on both levels, 8 of 8 steps
   * - r10
     - ``signoff run --release`` on both levels, on the layouts of r10 (commit 2ea7a46)
     - 8
     - 20 min 15 s for both
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)

The figures of release 1.0 are those of runs r10 and r11, whose records are in ``runs/``.

Open items of 1.0
~~~~~~~~~~~~~~~~~

The open items of release 1.0 and their reasons are listed in the README and in the integration notes (section Open items) of its commit.
