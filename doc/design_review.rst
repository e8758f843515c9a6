Design review
=============

The plan was reviewed before design work by reading only the requirements and the plan. Each finding below was shown with a failing case, and the plan was changed as stated. A second review of the plan and the requirements was held later in the same way, and its cases are in the second table. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next facility a' equals a or the exchanged b. The header repeated la' = p(a') from before the exchange, so the sweep captured the wrong column and every delta of the next trial was off by H[b][old la'] - H[b][new la']. This happens on 2 of 64 accepted trials.
     - serious
     - la' is formed from p after the exchange: lb if a' = a, la if a' = b, else p(a'), for the header and the next TRIAL.
     - ``next_same`` against the model, and the cost of every unloaded permutation
   * - R2
     - The decision to the first rewritten entry was counted as 9 cycles, but the chain as written took 10, because the header cannot share a 96-bit beat with the first data beat. One spare cycle was left, not two.
     - minor
     - Macro read data and the differences form one stage. The first write lands in cycle 9 of 11, and no stage is added between the boundary registers.
     - latency script on the RTL; placed timing of the read-and-difference stage
   * - R3
     - A ring reset alone after a completed access reset the ring-side request toggle, and the core side saw a new request with reset address and data. A core reset alone made the ring side replay the last access. Ring words in the first edges after release vanished.
     - serious
     - Each station samples the other domain's reset and holds both handshake halves in reset while either is asserted. The held address, data and answer take no reset, so that the far side takes them whole for an access in flight. The pass-through uses the ring reset only, packets pass with NOT_TAKEN while the core side is in reset, and the interface note gives the minimum reset lengths and the first edge that serves a word.
     - ``reset_ring``, ``reset_core``, ``reset_both``; the ring station's unit test with its field check and reset sweeps; ``id_read_reset`` in the reset ports bench; the crossings check
   * - R4
     - A clock-gated register bank with a synchronous reset got no clock edge while its enable was low, so it stayed X through reset.
     - serious
     - Registers with a reset take the synchronized reset into the clock gate's enable. Data-only registers have no reset.
     - four-state simulation after reset; gate-level simulation from random starts
   * - R5
     - Four 8.36 x 33.6 um register files needed 134.4 um in one column against a 96 um partition, and a second column would box in the first column's pins.
     - serious
     - Superseded by S5: two columns of two unturned macros, pins facing the lanes between them.
     - floorplan check in CI; global route of the macro pins
   * - R6
     - The requirements say that the partition captures the next trial's row, and the plan read it from the macros.
     - serious
     - A 64 x 32-bit row buffer in each partition, filled by the sweep after an accept and from the macros behind the stream after a reject.
     - ``workload`` with accepts and rejects in every partition, including a' and a in the same partition
   * - R7
     - A load that put two facilities on one location left a location empty, so no partition supplied the b-term of that slot. An asymmetric load gave delta = 0 where the true change was +1.
     - serious
     - A repeated location sets ``PERM_ERROR`` and START is refused. Symmetry is a stated precondition, and the outcome of an asymmetric load is the model's arithmetic.
     - ``checks`` (duplicate load, asymmetric case against the model)
   * - R8
     - ``rst_n`` asserted just before a clock edge while ``load_ready`` was high: the router counted a beat that the reset discarded.
     - minor
     - A core reset voids a partial load or unload, which restarts from its first beat. S3 made the assertion synchronous, and ``load_ready`` and ``unload_valid`` fall with the synchronized reset, one edge before the stream logic takes it, so that no beat moves at that edge.
     - ``reset_core`` in mid-load and mid-unload, then a full reload; ``stream_reset`` in the reset ports bench

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Loads and STARTs were not ordered against the build of H, the run and the unload. A load during a run overwrote F and D under a live H, and a START during the 8,192-cycle build either started on a half-built H or was lost.
     - serious
     - ``load_ready`` stays low from the accepted START until the last result beat. START itself starts the build, so no START can meet a half-built H. A START outside ``LOADED`` is refused with a ring status and a sticky ``START_REFUSED`` bit.
     - ``checks``, ``backpressure``
   * - S2
     - A reset of one domain asserted asynchronously drove the synchronous reset input of live registers in the other domain inside their setup window, for example the write strobe of a configuration register. The write could land in some bits only.
     - serious
     - Reset synchronizers release and assert synchronously. Each station samples the other domain's synchronized reset through a two-stage synchronizer, and the toggles cross in three stages, so the reset arrives before any toggle that it cleared. The minimum reset lengths cover both clocks.
     - ring station unit test, ``reset_ring``, ``reset_core``; the crossings check
   * - S3
     - ``load_ready`` and ``unload_valid`` fell with the asynchronously asserted reset, inside the router's setup window, so the router could see half a transfer.
     - serious
     - The stream logic enters reset on a ``clk`` edge, so both outputs fall on an edge and are timed as outputs.
     - ``reset_core``; output timing of the stream ports
   * - S4
     - The ring has no start marker and no ready. A ring reset released between the words of a packet made the station decode a data word as a header, which could write any register, and split every later packet wrongly.
     - serious
     - A packet is exactly three valid words followed by an idle cycle. After reset a station serves nothing until it has seen valid low, and a run of valid words of any other length is passed on and not served.
     - ring station unit test, ``reset_ring``, ``ring``
   * - S5
     - The register files were turned R90 and R270. ASAP7 is a FinFET process with all gates in one direction, so a turned macro cannot be made, even though DRC and LVS on abstracts pass.
     - serious
     - Macros are placed only in R0, MX, MY or R180. Each partition holds two columns of two stacked macros with their pins facing the lanes between the columns.
     - floorplan check in CI

Review of the memory clock gates
--------------------------------

The change that clocks each memory port through its own gate was reviewed in the same way, from the requirements and the specification with the change, before the release build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The register-file model armed its collision check on a clock edge with both ports idle, which gated clocks never give. The first rewrite set one flag from two clocked processes, which the four-state simulator refuses, so the reset check stopped in its first second.
     - serious
     - Each port sets its own flag when it is used while the other port is idle, and either flag arms the checks.
     - four-state reset check on both levels; the partition's lint
   * - G2
     - A gate held open, for example with its tied test enable inverted, clocks a macro in every cycle. The macro's own enables keep its contents, so no bench, gate-level run or equivalence proof fails, and only power changes.
     - minor
     - Both macro models fail on a clock edge with the port's enable low. A checker bound to the models in extra benches also fails on a port enabled without an edge.
     - bench; memory clock check with a wrapper whose read gate is held open
   * - G3
     - The tile's hook took each SRAM clock pin off the clock before the tree and joined it to a register leaf after it, which would have bypassed the new gates.
     - serious
     - The hook is gone. Each gate is a sink of the register tree.
     - clock check of flat timing, which lists every memory clock pin with its arrival
   * - G4
     - The integration notes said that ``scan_en`` opens every gated branch, which no longer holds for the memories.
     - minor
     - The notes and the specification state that the memory gates have their test enable tied low.
     - none needed

Review of the stop on a target cost (release 1.2)
-------------------------------------------------

The change request was reviewed by reading it against the requirements and the design of release 1.1, and was changed as stated before work began (E1 to E5). The RTL change and the patched interface note were then reviewed in the same way, with the cases worked through the RTL and run in simulation. That review found no fault in the RTL and three in the documents around it (F1 to F3).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release 1.1 bench writes 0x0BAD_F00D to 0x0F and 0x10 and expects REFUSED. New registers there would take the write, arm the stop, and fail that bench on the ECO's netlists.
     - serious
     - The new registers sit at 0x11 and 0x12. 0x0F, 0x10 and 0x13 up stay unknown.
     - release 1.1 bench as an extra bench on the ECO's netlists; ``target_status``
   * - E2
     - ``TARGET_MET`` behind the configuration bank's gate never changes, since neither its set nor its clear is a configuration write. Widening the gate's enable to the end of a run lets a refused ``T0`` write in ``ANNEAL`` take effect then, because the bank's data path compares only the held address.
     - serious
     - Only ``TARGET_COST`` and ``OPTIONS`` join the gated bank, whose enable gains only their two addresses. ``TARGET_MET`` sits with ``RUN_DONE`` on the ungated clock.
     - ``target``, ``target_status``
   * - E3
     - With ``unload_ready`` low after beat 0, a CLEAR in ``UNLOAD`` clears a bit set at the stop decision but not one set at the last beat, so two builds give different ``STATUS``.
     - medium
     - ``TARGET_MET`` is set with ``RUN_DONE`` on the edge at which the last result beat moves, in the same order against START and CLEAR.
     - ``target_status``
   * - E4
     - A registered stop one cycle after completion keeps the anneal cycle counter running one more edge, so ``CYCLES`` and beat 2 read one more than defined.
     - medium
     - The stop adds no cycle: the run ends in the completion cycle, as a run that ends by its count.
     - ``target`` (``bench_target_stop_extra_cycles``, held at 0 as a goal)
   * - E5
     - ``BEST_COST`` is 0 through ``BUILD``, so a sticky or early comparison with a target of 1,000 would stop a run whose initial cost is 5,000,000 with no trial and ``TARGET_MET`` set.
     - low
     - The stop is judged only where a trial would start.
     - ``target``
   * - F1
     - The ECO adds 35 flip-flops to the top's chains, so a tester shifting the release 1.1 chain lengths sees the data late, and inverted where a chain gains an odd number.
     - medium
     - The specification states that every new flip-flop is a scan flip-flop in the chain of its own clock leaf, and the integration notes give the chain lengths of release 1.2 as the scan shift simulation measures them.
     - scan shift simulation of the ECO's tile in ``make signoff``
   * - F2
     - The note said that ``BEST_COST`` reads 0 until the initial cost is known. In ``LOADED`` after a run it still reads that run's best cost, and only START clears it.
     - minor
     - The note says that ``BEST_COST`` reads 0 from START until the initial cost is known, and that no target ends a run in ``BUILD``.
     - ``target``
   * - F3
     - ``ID`` is the same in releases 1.1 and 1.2, so host software that arms the stop on a 1.1 tile and ignores the REFUSED answer takes ``STATUS`` bit 7 for a target not met.
     - minor
     - The note says that a read of ``OPTIONS`` is DONE from release 1.2 on and REFUSED before.
     - ``target_status``

Review of the 1.25 GHz grade (release 1.3)
------------------------------------------

Rows S1 to S5 are faults found in the request for the grade, before any work. Rows T1 to T12 come from a review of the grade's plan (the specification's cycle table, timing plan, budgets and floorplan at 0.8 ns, with the baseline of run r14), made before any RTL change from the requirements, the locked limits and that plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stop runs of release 1.2's bench hard-code 45 and 180 anneal cycles a trial, so any stage added to a trial fails the ``target`` runs (88 trials and 79 accepts expect 14,625 cycles, one added stage gives 14,713).
     - medium
     - The bench derives both counts from one set of stage constants that mirror the specification's cycle table.
     - ``target`` and ``target_status`` at this grade's counts
   * - S2
     - ``target_status`` at 0.8 ns depends on which ring slots the START and the CLEAR take. The bench predicted the CLEAR's effect edge from the START's at a 10 to 1 clock ratio.
     - medium
     - The prediction follows from the ring edge that starts the CLEAR's access, at any ratio.
     - ``target_status`` at 0.8 ns and 1.0 ns (CI step ``bench_1ns``)
   * - S3
     - A review after the rework, without the requirements, would come too late to change the plan.
     - medium
     - The plan was written from the baseline and reviewed before the first RTL change (rows T1 to T12).
     - this table, ahead of the rework in the commit history
   * - S4
     - The partition's ``scan_out`` budget of 750 ps leaves 20 ps at 0.8 ns. Run r14 misses it by 166.4 ps placed and 130.8 ps routed.
     - high
     - 600 ps outside and 170 ps inside, with 150 ps of top wire and the tile's 450 ps port budget.
     - the partition's port budgets in its sign-off run; flat timing
   * - S5
     - Folding the patch breaks CI's ECO steps unless the fold, the limits and the removal of those steps land together.
     - medium
     - One commit folds the patch, copies the limits and removes the ECO steps and files.
     - CI on that landing
   * - T1
     - The plan rested on placed slack before repair. The same RTL routed at 0.8 ns meets setup in the top at +41.6 ps, and every port class that the plan reworked passes routed (``load_valid`` into ``load_ready`` +42.6 ps, ``unload_ready`` into ``unload_data`` +45.3 ps).
     - high
     - The plan records the routed figures and their price (31,381 top cells against 28,827, SLVT 14.2% against 5.5%, hold buffers 5.2% against 3.8%). The rework is kept to the causes that placement shows, so that synthesis and not repair meets the clock, and every change is judged routed and in flat timing.
     - run records r14 (baseline routed) and the full pass at this grade
   * - T2
     - A minimum input delay on ``bcast`` from the placed tile, with 10 ps of margin, misses the launch clock's offset and the top's clock spread (21.5 ps at SS, 38 ps in release 1.2). Set too high, it leaves the partition's input paths short and the top must repair up to 4 x 99 pins.
     - medium
     - 40 ps, which is the routed tile's earliest arrival at FF (69.8 ps after the partition's mean register clock) less 30 ps. ``scan_in`` keeps 0 ps, since its drivers change with each stitch. The top's hold check against the partition's view catches an earlier arrival.
     - flat hold at FF across both levels; the tile's stage reports give the earliest arrival
   * - T3
     - The 450 ps and 320 ps split came from slacks of whole paths. At 0.8 ns the top uses about 389 ps of a ``bcast`` cycle (``u_part0/bcast_data[12]``), which leaves 61 ps at 450 ps, while the partition uses 158 ps of 320 ps. The 52 ps quoted for the top's ``ret`` share had the same error.
     - medium
     - 490 ps outside and 280 ps inside for ``bcast``, ``scan_in`` and ``ret``. Flat timing judges the whole path, and the budget table gives each side's use.
     - flat timing; the budget table
   * - T4
     - Five failing classes had no row in the rework table (cooling partial product, noise state into ``logarithm``, the target comparison, the register bank into ``unload_data``, the broadcast beat into ``bcast_data``), and the noise state path is a table read, not a carry chain.
     - low
     - Every class of run r14 has a row. For the noise state, the generator may run a step ahead, since its draws depend on no data.
     - the class report of the reworked RTL at placement
   * - T5
     - ``unload_ready`` only enables registers whose next beat is already formed, so the unload row changed nothing. ``load_valid`` reaches the run controller through the START refusal, which the interface fixes in the same cycle and which cannot be formed ahead.
     - low
     - The unload and START rows make no RTL change. The load count rework adds no register, so no reset or first-beat case is new.
     - routed timing of those ports; ``checks`` and ``backpressure``
   * - T6
     - "T changes only as a trial starts" is false: START and reset clear it too.
     - low
     - The specification says that T changes at a trial start, at START and at reset, each at least seven cycles before the multiples are read. The assertion checks the multiples in every cycle that reads them.
     - the assertion in the noise unit, in every bench run
   * - T7
     - The table's first row (6 cycles to the first slot pair) and its 45 cycles did not add up with 32 pairs: the pair is in the input register in cycle 7.
     - low
     - The row states its counting, and a row for the 7 cycles from the last pair to the decision is added.
     - ``all_reject`` and the bench's stage constants
   * - T8
     - The spare workload time was 1,587 cycles, not 1,590, and one stage in the evaluation also needs one more noise register, or each slot takes the next pair's noise.
     - low
     - Corrected, and the noise alignment is stated.
     - ``workload`` (``workload_time_ns``)
   * - T9
     - 2,907.0 um2 over 5,391.2 um2 of core less macros is 53.9%, not 54.2%.
     - low
     - Corrected.
     - the outline derivation at RTL freeze
   * - T10
     - One write word feeds both SRAM columns, whose pin edges are 104 um apart, so it cannot sit beside both. The routed tile already carries hold buffers on it.
     - low
     - The write word stays shared. The hold buffers are taken at their cause, the macros' hold against the clock-to-output, by clocking each SRAM ahead of the flip-flops that feed it.
     - the write-data buffer count and the flat clock check of the full pass
   * - T11
     - The tile's ``rst_n`` bound of 1,000 ps lets the levels release up to two edges apart at 0.8 ns, the reason given for the 1,000 ps bound between the clocks is no longer true, and the interface note still gives 1.0 ns.
     - low
     - ``rst_n`` is bounded to 800 ps, the crossing bound's reason is the synchronizer's 1,600 ps, and the interface note gives 0.8 ns.
     - the timing check of the tile's constraints
   * - T12
     - The partitions' ring pins were said to lie within 5 ps; they spread over 10.5 ps at SS.
     - low
     - The measured spread is stated, and the hold check at each boundary judges it.
     - flat hold at FF

Review of the grade's sign-off (release 1.3)
--------------------------------------------

Rows V1 to V6 come from a review of sign-off run r17 and its records, made before the release run. Each was settled before that run, as the row says.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The partition unit bench ``part_tb`` sent a TRIAL 3 cycles after the SITES return beat, where the partition timing contract allows 4 at the earliest, and it ran at 1.0 ns.
     - medium
     - Every delay that the bench applies or checks is one constant in one block, named as in the contract: SWEEP_WRITE_DELAY of 3, the next header 1 cycle after a sweep's last DATA beat, the next command 4 cycles after a sweep's last DATA beat, a TRIAL's returns within 4 cycles, the next command 4 cycles after a TRIAL's or a SITES's last return beat, and the SITES return 18 cycles after the command, now checked in every partition. A check at the broadcast ports fails any command sent earlier than the contract allows, and a run fails unless six kinds of spacing reach their earliest allowed cycle. The clock comes from ``+period_ns``, which the script takes from the design's first clock (0.8 ns). The old spacing stays only as the run ``trial_early``, which shows that the port check flags a TRIAL 3 cycles after SITES and that the partition's returns still match the model there.
     - ``part_tb`` at 0.8 ns, three seeds in both simulators, in the CI step ``part_tb``
   * - V2
     - Four mutants of the partition's second draw (0, 90, 96 and 108) survived unanalysed, and the README gave the partition's default draw as surviving mutant 96 at a release while run r16 reported 100%.
     - medium
     - Mutant 0 (a captured site bit inverted) is caught by the new extra bench ``part_trial_tb``, mutant 108 (a register file read enable held high) by the check it binds to the register file model, and mutant 90 (the ring station's busy time shortened) by the new extra bench ``part_ring_tb``. Mutant 96 (``finalize`` without its reset) is argued from the RTL in the mutant note. Both figures were true: 100% counts the extra benches, and at a release only the design's own bench counts, where control mutants reach 95% with mutant 96 of the default draw surviving. The mutant note states each figure with its command.
     - the mutant check of the release run, and the mutant note
   * - V3
     - The partition flow's report read +3.4 ps at ``scan_out[1]``, the sign-off +28.7 ps for the partition's worst setup.
     - low
     - The constraints are the same. The two timers read an output budget's reference register differently: the flow's timer takes its early arrival for setup and credits the clock path it shares with the launching flip-flop, while the sign-off's takes its late arrival with no credit. Counted from the mean register arrival, as the specification's port budgets are, the endpoint has +10.6 ps. The flow stays the stricter of the two and is not changed. The difference and both reports' lines are stated in the run record.
     - run record r18
   * - V4
     - Placed at SS before setup repair, 16 endpoints of the broadcast's DATA beat missed setup, the worst by -57.5 ps, beyond 5% of the period (-40 ps). Only the flow's repair closed them.
     - low
     - The RTL stays frozen. Run record r19 traces the 16 paths from placement to the routed tile: two of them lay beyond -40 ps, the class reads +37.5 ps after the clock tree's repair and +44.5 ps routed, and none of its 84 endpoints is within 40 ps. Of the mean gain of 101 ps on those paths, sizing gave 49.6 ps, Vt swaps 26.8 ps (SLVT cells on them from 72 of 287 to 103 of 297), extraction against the estimate 9.7 ps, placement moves 9.0 ps, buffers and rebuilt logic 8.3 ps, and the clock -2.4 ps. The release notes state it.
     - run record r19 and the release notes
   * - V5
     - The message of the RTL freeze commit (1791bec) names the frozen RTL by a hash, 052e882, that the history does not hold, since the history was rewritten after that message was written.
     - low
     - An erratum in the release notes names the frozen RTL as that of commit 7b85a68, whose ``rtl/`` is the same as that of 1791bec and of the release.
     - ``git diff 7b85a68`` on ``rtl/`` of the release commit
   * - V6
     - Clocking the SRAMs ahead of their inputs uses 75.5 ps of the 100 ps of skew allowed across both levels, and no document said how much of it is intended and what is left to chip integration.
     - medium
     - The integration notes give each SRAM's intended lead against the top's flip-flops, why it is there, and the skew it leaves. The flat clock arrivals now count each memory clock pin once, as a memory, so that the top's flip-flop row no longer holds the SRAMs, and the clock check prints each memory pin against its level's flip-flop mean.
     - the hand-off clock-latency table and the flat clock check of the release run

Review of the spare cells (release 1.4)
---------------------------------------

Rows W1 to W5 come from two reviews of the request for release 1.4, made by reading it side by side with release 1.3 as landed (specification, flow scripts, scan stitching, the project's scan, floorplan and placed-design checks, the sign-off configurations and run r20). No flow was run for them, and the request was changed before the work began. Rows W6 to W15 come from a review of the spare-cell plan in the specification (section Spare cells) and of the flow code that builds it, by a reviewer who had no part in either, working cases through the plan and the first two builds with spares. The fix of each row is in the plan, the flow or the run record that the row names.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Spare scan flip-flops with a tied clock and on no chain fail the scan shift test's chain trace (scan flip-flops on no chain), the floorplan check, which lists them on no chain, and the placed-design check, which sees unclocked register pins, and the stitching script stops on a flip-flop clocked from a tie.
     - serious
     - Spare flip-flops are clocked from the level's ungated ``clk`` net and created before the chains are stitched, so that the tree builder and the stitching take them like any flip-flop, with D tied. No project check is taught to skip a spare.
     - scan shift test, floorplan check and placed-design check of run r21
   * - W2
     - A new state bit made from a spare outside every chain leaves a live register that shift can neither set nor read. Joining a chain by metal needs a cut link and a ``scan_en`` leaf, which in release 1.2's ECO broke the slew limit on that leaf (0.409 ns against 0.32 ns).
     - serious
     - With the spares stitched and clocked in the base, an ECO changes only a spare's D and Q. The rehearsal's flip-flop takes its D from a register, keeps ``clock_tree`` in the frozen table, and the scan shift test runs on the rehearsal's netlists.
     - the rehearsal's sign-off with ``clock_tree`` kept, and its scan shift test (run r21)
   * - W3
     - A record written during the release run leaves the tagged commit differing from the run in the recorded figures, which the release bars read. The spares move the cell area by 1 to 3% against the record's 2%.
     - medium
     - The figures are recorded on the build with spares and committed first. The release run on a later commit must leave them unchanged.
     - release run r22
   * - W4
     - A rehearsal kept in the repository but run outside ``make signoff`` makes a release whose sign-off skips an ECO that the repository holds.
     - medium
     - The rehearsal, its two sign-off runs and its scan shift test are steps of ``make signoff``. A miss stands in the pending list under the rehearsal's name with its figure and cause.
     - ``make signoff`` of the release run
   * - W5
     - The rehearsal's spare flip-flop takes its D straight from a register. The spare hangs on its own leaf of the ungated tree while the launching register may sit under a gate or on another branch. With 75.5 ps of skew across both levels at SS and +12.6 ps of partition hold at FF, the link can fail hold, and a metal-only change can repair it only with spares.
     - medium
     - The launching register is the one within 15 um whose clock leads the spare's most at FF. Should the link still miss hold, the spare's own cluster gives it an inverter pair.
     - hold of the rehearsal's sign-off at FF, and the stage's report of the link (+34.9 ps and +49.8 ps at FF in run r21)
   * - W6
     - The spares were left PLACED, and repair after the clock tree placed the partition again: 313 of 374 spare cells moved more than 2 um (up to 22 um), one cluster spread over 24.0 x 11.9 um, and in the routed partition 966 of 5,479 registers lay beyond 20 um of a complete cluster, the worst at 32.5 um.
     - serious
     - Every spare is fixed in place (FIRM) once the detailed placement has legalized it. In the next build that re-placement did not run, so the fix stands untested against it, and the spare check on the routed levels would show it.
     - spare check of run r21 (reach 16.3 um in the partition, 15.6 um at the top)
   * - W7
     - The sites' margins also bounded the area to cover, which stopped 2 um inside the core's edge and the macros' keep-outs. At placement, 4 partition registers (the worst at 20.7 um) and 1 top register (20.2 um) lay beyond 20 um, so the check in CI would have failed.
     - serious
     - The area to cover reaches the core's edge and the halos, and only the sites keep the margins. The design reach went from 14 to 13 um.
     - spare check in CI on the placed partition, and in ``make signoff``
   * - W8
     - The plan split the 7 um margin as 2 um of cluster spread and 5 um of register moves. Measured, the 1 um sampling leaves points 14.4 um from a site and a cluster's cells stand up to 3.5 um from it, which leaves about 2 um, while the first build's re-placement moved registers up to 24.7 um. A shorter reach costs the top 75 clusters at 12 um, 3.04% of its area. The greedy pass also places three pairs of sites 1 um apart.
     - medium
     - The plan states the measured budget, and the spare check on the routed levels measures the reach met. The pairs of sites are kept: they cost three clusters of area and no reach.
     - spare check of run r21, and the run record
   * - W9
     - The rule that a redrawn net must lie on M4 or below leaves many nets out: 6.4% of the partition's register D nets and 8.0% of its register outputs reach M5, and 15.8% and 15.4% at the top reach M5 to M7. The plan did not say how a fix on such a net is made. It also said that a tie wire is M2, or M2 and M3, where 29 of 58 partition tie nets and 37 of 132 top tie nets use M4.
     - medium
     - The plan gives the shares and how such a fix is made: it keeps the net's old wire and draws only the new branch on M2 to M4, or adds that net's upper layers to the masks that it changes. The tie wire sentence is corrected.
     - the rehearsal's frozen check, and the wiring comparison by layer in run r21
   * - W10
     - The plan counted seven masks, M1 among them for its via landings, and nothing checked it. Every V1 landing in both levels lies inside its pin's M1 shape, so the M1 mask need not change. The plan also put the partition's signal pins on M5, where they are on M4.
     - low
     - Each layer of the base and the rehearsal's GDS is compared by XOR. Only V1, M2, V2, M3, V3 and M4 differ at both levels, so the plan states six masks, and the partition's pins on M4.
     - ``scripts/compare_masks.py`` in the rehearsal step, run r21
   * - W11
     - The plan said a ``ring_clk`` spare would cost a leaf on every cluster, while the ring station's 295 flip-flops lie near 5 clusters, whose spares would join its existing 8 leaves. It also offered to take ring state through the station's handshake, which adds a crossing that the crossings check does not allow.
     - low
     - The plan says that a fix needing new ring-domain state waits for a new base, and why a ``clk`` spare cannot stand in.
     - text of the plan
   * - W12
     - The inverter pair's delay was given at SS, where hold does not bind.
     - low
     - The plan gives it at FF, about 15 ps a pair and about 45 ps for a cluster's four inverters and buffer.
     - the rehearsal's link hold at FF
   * - W13
     - The top's 132 spare flip-flops were set against 141 mW, which is the whole tile's power, and each channel was said to take six clusters where one takes five.
     - low
     - The plan sets the tile's 364 spare flip-flops (about 0.47 mW) against the tile's power, and gives five or six clusters a channel.
     - power of run r21 against run r20
   * - W14
     - The top's scan cost of the spares was not stated: 196 scan links that touch a spare add 2,617 um of wire, the longest 135.6 um across ``u_part2``, with 150 buffers or inverters on them. The top's scan wire is 19,154 um against 17,147 um in run r20, and its hold buffers 2,797 against 2,630.
     - low
     - The run record states the cost. Stitching a channel's spares to that channel's flip-flops is left to a later base, since the chains keep their present order by quarters of the top.
     - run record r21
   * - W15
     - A partition ECO was judged only at its own level: the tile's rehearsal took the base partitions, and nothing timed the changed partition in its four places.
     - low
     - Flat timing with its clock check runs on both rehearsal netlists, with the changed partition in all four places. The tile's rehearsal sign-off keeps the base partition's views, since the partition's rehearsal changes nothing at its ports, and a real partition ECO brings new views, the tile's sign-off and flat timing with it.
     - flat timing of the rehearsal in ``make signoff``

Review of the ``FROZEN`` status bit (release 1.5)
-------------------------------------------------

Rows X1 to X5 come from a review of the request for release 1.5 by reading it against release 1.4 as landed (registers and control RTL, the ECO rehearsal and its sign-off configurations, the design description and bench runs, the spare check and hand-off rules, CI). No flow was run for them, and the request was changed before the work began. Rows X6 to X11 come from a review of the ECO plan in the specification (section Frozen status bit), the RTL patch and the pin list, by a reviewer who had no part in them. The reviewer worked the run shapes, CLEAR and START, resets, reads of every register and the gate list cycle by cycle, on a cycle model of the run controller and on the flat netlists and DEFs of the base and the ECO, and timed both layouts at SS and FF. It found the function sound in every case and the faults below in the documents, the stage's report and the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The new cases added as runs of the patched bench: the tile's bench already has twelve runs, the most that the design check allows, and an extra bench does not count at a release, so a mutant of the new logic that only those cases catch survives the release's draw.
     - serious
     - The cases go into the twelve existing runs, which stay under 40 seconds together.
     - design, bench and mutant checks of ``qap_tile_frozen``
   * - X2
     - A registered stand-in tapped for a late term (START carries the load input's 450 ps, the level start comes from the partitions' sweep complete) equals the RTL signal only one cycle later, so an RTL patch written from the function alone fails both of the sign-off's comparisons and the project's own proof.
     - serious
     - The RTL patch is written from the plan, term for term, and the specification's set and clear cycles follow from the plan.
     - the project's equivalence proof of the ECO netlist against the patched RTL, and the sign-off's ``equiv``
   * - X3
     - The spare table of the package came from the base DEF, so it listed the clusters that the ECO used as complete. Pointed at the ECO's DEF, the spare check failed every cluster whose input left its tie and wrote no table.
     - medium
     - The spare check takes the ECO's pin list as used cells, reports the reach left and the registers beyond 20 um, and writes the package's table of 1.5. The specification lists those registers.
     - ``spares_frozen`` in ``make signoff``
   * - X4
     - CI ran the lock, design, bench, coverage and mutant checks on the unpatched RTL only, so a later landing that broke the ECO's patches would pass CI.
     - medium
     - A CI step applies the patches to a copy, runs the model's tests there and runs the ECO's configuration with those checks.
     - ``function_qap_tile_frozen`` in ``make ci``
   * - X5
     - The top ``Makefile``, the synthesis and router command lines and the design descriptions shape the base but were not locked, so a drift would show only after a whole run.
     - medium
     - They are locked, new rules go into the included files, and ``make signoff`` first compares the rebuilt base with release 1.4's manifest at that run's thread count.
     - ``signoff lock``, and ``base_1.4`` in ``make signoff``
   * - X6
     - The interface note's probe run (``F`` and ``D`` zero, ``T0`` 0, one step, one level) ends at its initial cost of 0 when a host has left ``STOP_ON_TARGET`` set with ``TARGET_COST`` at 0 or above. No trial runs, ``FROZEN`` reads 0, and the host takes release 1.5 for an earlier one.
     - medium
     - The probe also writes ``OPTIONS`` = 0, and the note says why.
     - the bench's probe run
   * - X7
     - The stage's "routed" slacks equalled its estimate without wires, since the timer kept the parasitics that it had read first. A routing fault on the new nets would have gone unseen in the stage.
     - medium
     - The stage writes its extraction and reads it again for both corners before it reports, and fails on a negative slack at a new endpoint. The routed figures now equal those of the final extraction (+469.1, +268.5 and +124.8 ps at SS).
     - the stage's report in run r23
   * - X8
     - Six figures of the plan's tapped-net table did not reproduce within 10 ps in the reviewer's timing with the final constraints (``remaining[4]`` 382.2 ps against 423.9 ps at SS, for example), and the table did not say how it was made.
     - low
     - The table comes from a committed script, ``make frozen-taps``, with the flow's constraints, and the plan says that other constraints move its figures by a few ps. Every figure stays positive either way.
     - ``make frozen-taps`` in run r23
   * - X9
     - The plan said that the two ``phase`` taps lose most slack, while by its own table ``_14698_`` loses 76.0 ps and ``_13736_`` 57.0 ps, against 39.9 and 27.6 ps.
     - low
     - The plan says that ``_14698_`` loses most and that the ``phase`` taps keep the least slack.
     - text of the plan
   * - X10
     - The plan said that both proofs compare the new registers with their spares one to one, while the project's proof runs with registers free, and neither proof covers the value after reset.
     - low
     - The plan states the proof as it runs and points to the four-state reset test for ``FROZEN`` after reset.
     - ``equivalence_frozen`` and ``reset_unknowns_frozen`` in ``make signoff``
   * - X11
     - The plan said that the four tie nets lose the pins that leave them, while ``spare_25_high`` gains ``spare_25_ao0`` A2 and loses none.
     - low
     - The plan says so.
     - text of the plan

Also found in the request's review: a level cut short by a target stop always has had an accept, so that case of the rule checks no gate, and it is kept only as a run that ends by a target stop. Also found in the plan's review, and sound: a synchronized core reset of a single cycle in a level-start cycle would set ``FROZEN`` for one cycle before ``first_trial`` clears it; the specified 16 cycles exclude it.

Review of release 1.5 and of the request for release 2.0
--------------------------------------------------------

Rows Y1 to Y5 come from a review of release 1.5 as landed, made by reading it without running a flow. Only row Y5 was tried, by starting ``make signoff`` from a clean clone of 8dfed98 on a machine without pytest. Rows Y6 to Y10 come from a review of the request for release 2.0, made by reading it against release 1.5 as landed before the work began. The request was changed to hold each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The README had grown to 17 kB, with a list of seventeen weak items and a paragraph of make targets. It no longer opened as a short page with the design, one picture and the table of targets.
     - medium
     - The README takes the form that the requirements give it. The open items move into the release notes, and the make targets into a document of their own.
     - the README of the release commit
   * - Y2
     - ``make ci`` took 31 min 48 s on 4 threads, beside the release run. CI aims at 20 minutes, and no run timed it alone.
     - medium
     - CI is timed alone before the record run and again in the release run. If it takes longer than 20 minutes, its independent steps run side by side.
     - ``make ci`` before the record run and in the release run
   * - Y3
     - The release table gave 1.3 and 1.5 as "the tagged commit" with no hash, while a copy of the repository may lack the tags, as the table itself said.
     - low
     - Every release's commit is given as a hash, the tagged commits 240d264 and 8dfed98 included.
     - the release notes
   * - Y4
     - Run record r23 called the ECO's moves run-to-run noise, while runs repeat exactly at a fixed thread count. The moves come from the coupling of the 28 new nets.
     - low
     - The record says so.
     - run record r23
   * - Y5
     - ``make signoff`` runs the model's tests with pytest, which the README did not list among what the project needs and which only ``.ci/run`` installed. Started as a new user would, from a clean clone of 8dfed98 on a machine without pytest, step ``model_frozen`` failed with "No module named pytest".
     - medium
     - The README lists every package that ``make signoff`` and ``make ci`` need, pytest among them, and how each is installed.
     - ``make signoff`` from a clean clone on a machine set up from the README
   * - Y6
     - The first landing folds the bench and RTL changes into the checkout, while CI's step on the patched copy still applied ``eco/frozen_rtl.patch`` and ``eco/frozen_bench.patch``. Their context no longer matches the folded files, so ``patch`` fails and CI fails with it.
     - serious
     - The first landing also removes that CI step and the make rules that apply the patches.
     - ``make ci`` on the first landing
   * - Y7
     - The request let the release go on after any miss listed in ``signoff/pending``, after a single attempt. The requirements allow that only for a fault of the sign-off command or for a target that three different, well-founded attempts have missed.
     - serious
     - A miss is fixed at its cause. Only those two kinds may stay listed at the release, and the run records give each attempt.
     - the release run
   * - Y8
     - CI was to be timed only in the release run. A CI over 20 minutes would then need a change to ``ci.mk`` after the release commit, so the record and release runs would have to be made again.
     - medium
     - CI is timed alone before the record run, and sped up there if it must be.
     - ``make ci`` before the record run and in the release run
   * - Y9
     - The 3% spare bar at the top, with the 66 ``clk`` clusters of release 1.4 at 2.69%, leaves about 15 um2 for ring spares, less than eight clusters of the ``clk`` content. A ring cluster of the same content near the station's 295 ring flip-flops can fail the bar.
     - medium
     - The specification sizes a ring cluster for the fixes of the ring stations and derives the count of both kinds within the bar.
     - the spare check of both domains in ``make signoff``
   * - Y10
     - The tags are not in a copy of the repository, so the hashes of the tagged commits of 1.3 and 1.5 could only be guessed from the checkout.
     - low
     - The request gives them, 240d264 and 8dfed98.
     - the release notes

Also found in the request's review, and stated in the request: the lock now also holds the case files that the bench patch of release 1.5 added, no port shows whether START clears ``FROZEN`` at its own edge, and the chain table of the integration notes changes with the ring spares.
