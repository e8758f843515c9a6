Cassis-QAP releases
===================

Rebuilding a release
--------------------

Each release rebuilds from its tag, with the limits that were locked for it, which are committed at that tag:

.. code-block:: none

   git checkout v1.2    # or v1.1, v1.0
   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=NAME THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4

Release 1.2 is commit b9be891, 1.1 is 14a6b62 and 1.0 is 72cfb85, should the tags be missing from a copy of the repository. At an old tag, ``signoff run`` compares the committed limits with the limits locked now, so its lock check fails there. The other checks judge the release as built.

On the main line, release 1.2's function is folded into the RTL, the bench, both reference models and the documents, and the ECO's patch, stage and configuration are gone. The main line is the 1.25 GHz grade in work, which becomes release 1.3.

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

Open items
~~~~~~~~~~

The open items and their reasons are listed in the README's status and in the integration notes, section Open items.
