Make targets
============

Every target runs from the top of the checkout and writes into ``build/``. ``THREADS`` sets the threads of each tool (8 by default), and ``FLOW_HOME`` the OpenROAD flow scripts (``/opt/orfs/flow`` by default). The times are those of the named run on the project's machine and vary with the machine and what else runs on it.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - What it does
     - Typical time
   * - ``make ci``
     - The test command, which CI runs through ``.ci/run``: the model's tests, the sign-off command's lock, design, bench, coverage and mutant checks on both levels, the bench's ring and reset runs at the 1.0 ns clock of release 1.2, the partition unit benches, the ring station's unit bench, the tile's reset ports bench, the partition's flow through global placement with its equivalence proof, the early sign-off of both levels, and the floorplan and spare checks with their bad cases
     - 14 min 14 s (run r27), 17 min 19 s (run r29) and 15 min 42 s (commit ad58108, after run r30) on 8 threads, alone on the machine
   * - ``make signoff``
     - Both levels from a clean checkout to GDS, the sign-off command on each level with the partition first, the project's own checks (equivalence, flat timing, scan shift, reset, latency, cell mix and spares, with their bad cases), the ECO rehearsal with its two sign-off runs and its stream comparison, scan shift test and flat timing, and the hand-off package last, with the check of its constraint files and that check's bad cases
     - 96 min 17 s (run r28), 108 min 32 s (run r29) and 80 min 29 s (run r30) on 8 threads from a clean checkout, 72 min 41 s with the layouts built (run r27)
   * - ``make final-qap_part``, ``make final-qap_tile``
     - one level to GDS, with the levels it needs
     -
   * - ``make place-LEVEL``
     - one level through placement, with the failing placed endpoints by class in ``build/LEVEL/placed_classes.rpt``
     -
   * - ``make pictures``
     - the layout pictures in ``doc/pictures/``
     -
   * - ``make eco``
     - the ECO rehearsal alone, on copies of both routed levels
     -
   * - ``make eco-wiring``
     - compares the rehearsal's wiring and streams with the base's
     -
   * - ``make handoff HANDOFF_RUN=NAME``
     - the hand-off package in ``build/handoff/``, with the check of its constraint files
     -
   * - ``make handoff-sdc``
     - the package's constraint files of both levels and modes alone, written from the routed levels and each read back with the sign-off installation hidden, which needs root
     -
   * - ``make handoff-sdc-bad``
     - the constraint check on the project's own tile constraints and on the tile's functional file without one output delay, both of which must fail, after ``make handoff-sdc``
     -
   * - ``make handoff-doc``
     - copies the package's tables, flat timing excerpt and manifest into ``doc/``
     -
   * - ``make flat-timing``
     - times the tile flat across both levels, with the clock check
     -
   * - ``make cell-growth``
     - each level's cells gained after synthesis, by class
     -
   * - ``make memory-gates``
     - the gating checks of the memory clock gates
     -
   * - ``make flat-assembled coupling-compare``
     - flat timing on one extraction of the assembled tile, compared endpoint by endpoint with the joined extractions
     -

Other commands
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Command
     - What it does
     - Typical time
   * - ``signoff run signoff/qap_part.toml``
     - the whole sign-off of the partition
     - about 8 min on 8 cores
   * - ``signoff run signoff/qap_tile.toml``
     - the whole sign-off of the tile
     - about 26 min on 8 cores
   * - ``python3 model/make_cases.py``
     - writes the cases in ``tests/cases/`` again
     -
   * - ``tests/bench/run.sh``
     - the tile's bench in Verilator, at the design's clock or ``PERIOD_NS``
     -
   * - ``tests/latency/run.sh``
     - the accept-to-write latency and the trial lengths of the tile
     -
   * - ``tests/scan/run.sh``
     - scan shift through every chain
     -
   * - ``tests/xcheck/run.sh``
     - no unknown control output after reset
     -
   * - ``tests/unit/``
     - the unit benches, through the ``run.sh`` of each folder that has one
     -
   * - ``python3 scripts/check_spares.py``
     - counts a level's spares and measures their reach (the command line is in ``signoff.mk``)
     -
   * - ``scripts/write_data_buffers.tcl``, ``scripts/port_buffers.tcl``
     - count the buffers on the SRAMs' write data and after a partition's inputs
     -
