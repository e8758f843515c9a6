r15: the bench at the 0.8 ns core clock
=======================================

The sign-off runs every run of the tile bench at the period of the first clock, so since the fold of release 1.2 the bench runs with ``clk`` at 0.8 ns against the 10 ns ring clock, 12.5 clk cycles to a ring cycle instead of 10. On the folded bench of release 1.2 (commit 0c8b9fc) every run passed but ``target_status``, which was listed as an open miss. We mended three defects of the bench, each in a commit of its own, and changed nothing in the RTL, the constraints or the sign-off configuration.

Changes against the bench of release 1.2
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Commit
     - Lines changed
     - Why
   * - The CLEAR around the last result beat was predicted one edge off for one CLEAR in two
     - e350313
     - ``tb/qap_tile_tb.sv``: ``clk_at_ring`` is written in the ring monitor at the rising ring edge, in place of a process on the falling edge. New ``MIN_STATION_SPACING`` (8), ``ACCESS_START`` (``STATION_DELAY`` less 8) and ``access_ring_edge``. ``clear_at_last_beat`` counts from the ring edge that starts each access. ``tb/pending`` is removed.
     - The bench took the clk edges from the START's header slot to its effect and added them to the CLEAR's slot. At 12.5 clk cycles a ring cycle that count alternates between two values with the slot.
   * - The stop runs held the trial cycles as the constants 45 and 180
     - bf6829f
     - ``tb/qap_reference_pkg.sv``: ``START_TO_FIRST_PAIR``, ``SLOT_PAIRS``, ``LAST_PAIR_TO_DECISION``, ``DECISION_TO_FIRST_WRITE``, ``SWEEP_CYCLES`` and the derived ``REJECT_CYCLES`` and ``ACCEPT_CYCLES``, which leave ``tb/qap_tile_tb.sv``. ``tests/unit/part/part_ports_tb.sv`` and ``part_tb.sv``: one block each for the partition timing contract (``WRITE_STAGES``, ``SITES_STAGES``, ``TRIAL_RETURN_LIMIT``, ``TRIAL_NEXT_COMMAND``), which every check and wait of those delays uses.
     - Any stage added to a trial failed the stop runs, inside the bounds or not. The partition benches used the RTL's own ``SWEEP_WRITE_DELAY``, a literal 18 and a literal 4.
   * - ``reset_both`` placed its resets at 71% of the anneal instead of halfway
     - 30ea64a
     - ``tb/qap_tile_tb.sv``, ``test_reset_both``: the lead of 3 x ``STATION_DELAY`` + 4 ring cycles is converted with ``RING_PERIOD`` / ``+period_ns`` in place of a factor of 10, and the run fails when the resets land over two ring cycles off halfway.
     - At 0.6 ns the old conversion put the resets after the anneal had ended, and no check saw it.

``LAST_PAIR_TO_DECISION`` (7) had no row of its own in the cycle table of the specification (section Trial and update timing) when the bench was mended, and the table has one since the review of the grade's plan (row T7). It is the table's 45 cycles of a trial that accepts nothing less the first pair's 6 cycles and the 32 pairs, and it matches the seven registers from the top's return register to the decision. ``REJECT_CYCLES`` is 6 + 32 + 7 = 45 and ``ACCEPT_CYCLES`` is 45 + (9 - 1) + (128 - 1) = 180. A stage added to a trial is then a change of one constant.

Two more changes go with these. ``tests/bench/run.sh`` (commit 4753cf6) takes the period of the first clock from ``designs/qap_tile.json`` unless ``PERIOD_NS`` gives one, where it passed 1 ns always. The CI step ``bench_1ns`` (commit 68fb092) runs ``ring``, ``reset_core``, ``reset_ring``, ``reset_both`` and ``target_status`` at 1.0 ns through that script, so that the clock ratio of release 1.2 stays covered.

Before and after
----------------

The CLEAR around the last result beat:

- Before: ``signoff run signoff/qap_tile.toml -j 4 --only lock,design,bench --out build/bench_800ps/s1`` gave ``OPEN bench 15 of 16 items passed`` with ``packet 52 (station 4, read, address 0x02) read 0x000000c0, expected 0x00000000``.
- After: the same command with ``--out build/bench_800ps/s2`` gave ``PASS bench 16 of 16 items passed``. ``PERIOD_NS=1.0 BENCH_BUILD=build/bench_800ps/bench bash tests/bench/run.sh target_status`` passed too. The START acted 5 clk edges after the start of its access at every period we tried (0.6 to 1.5 ns), and ``target_status`` passed at each of them. With the access start taken one ring edge early the run fails at 0.8 and 1.5 ns, and one edge late at every period.

The trial cycles:

- Before: on a copy of the RTL with one more stage ahead of the decision (46 and 181 cycles, inside the bounds of 56 and 184), the bench at 0.8 ns failed its ``target`` run with ``target with stalls and a CLEAR in UNLOAD: 14713 anneal cycles for 9 rejected and 79 accepted trials, expected 14625`` (12 errors).
- After: with ``LAST_PAIR_TO_DECISION`` set to 8, the same copy passes. On the checkout, ``--out build/bench_800ps/s3`` gave ``PASS bench 16 of 16`` for the tile, ``signoff run signoff/qap_part.toml -j 4 --only lock,design,bench --out build/bench_800ps/p3`` gave ``PASS bench 14 of 14``, and ``tests/unit/part/run.sh`` passed in both simulators. ``WRITE_STAGES`` set to 4 in ``part_tb`` and ``SITES_STAGES`` set to 3 in ``part_ports_tb`` each fail, so the checks follow the constants.

The resets of ``reset_both``:

- Before: at 0.8 ns ``both resets asserted 319 cycles after the estimated start of the anneal`` of 450 cycles, 388 at 0.7 ns and 479 at 0.6 ns. With the new check the old conversion fails at 0.6, 0.7, 0.8, 1.25 and 2.0 ns.
- After: ``--out build/bench_800ps/s4`` gave 219 cycles and ``PASS bench 16 of 16``, and the script at 1.0 ns gave 223. At 0.6, 0.7, 1.25 and 2.0 ns the resets land 213, 217, 218 and 221 cycles in.

Final runs
----------

On commit 68fb092, with the RTL as of commit 7b85a68:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/qap_tile.toml -j 4 --only lock,design,bench --out build/bench_800ps/final``
     - lock, design and bench PASS, 16 of 16 bench items, SIGNOFF PARTIAL as ``--only`` gives
   * - ``signoff run signoff/qap_part.toml -j 4 --only lock,design,bench --out build/bench_800ps/final_part``
     - lock, design and bench PASS, 14 of 14 bench items
   * - ``PERIOD_NS=1.0 BENCH_BUILD=build/bench_800ps/final_1ns bash tests/bench/run.sh ring reset_core reset_ring reset_both target_status``
     - all five pass, 6.58 s of runs

Figures of all twelve runs through the bench script (``BENCH_BUILD=build/bench_800ps/full_800`` and ``full_1ns``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.8 ns
     - 1.0 ns
   * - ``bench_cycles`` (workload, first load beat to last result beat)
     - 48,163
     - 47,770
   * - ``bench_swap_cycles``
     - 180
     - 180
   * - ``bench_reject_cycles``
     - 45
     - 45
   * - ``bench_target_stop_extra_cycles``
     - 0
     - 0
   * - ``bench_lanes``
     - 8
     - 8
   * - all twelve runs together
     - 10.07 s
     - 9.08 s

The sign-off's figures of the final tile run are the same at 0.8 ns, and it counts 9.1 s of simulation for the twelve runs.

Open items and weaknesses
-------------------------

- The access start is derived from the interface note's station spacing and station delay. A clk edge at the same instant as the ring edge that starts an access would make the count of clk edges before it ambiguous, as the synchronizer is in hardware. No period that we tried puts them together.
- ``part_tb`` sends the TRIAL that follows a SITES 3 cycles after the return beat, where the partition timing contract allows the next command 4 cycles after it. The partition accepts it, and we left that stimulus as it was.
- ``part_tb`` runs ``clk`` at a fixed 1 ns, and ``tests/unit/part/run.sh`` runs ``part_ports_tb`` at 1 ns. The sign-off's bench check of the partition does not run ``part_ports_tb``, which is an extra bench of its coverage and mutant checks, and those were not run here. We ran it at 0.8 ns and at 1.0 ns by hand from the unit build, and it passed at both.
- The tile bench checks the cycle table only in the stop runs of ``target`` and ``target_status``. ``all_accept`` and ``all_reject`` check their figures against the bounds of 184 and 56 alone.
