Cassis-QAP specification
========================

Cassis-QAP is the annealing tile of a digital annealing accelerator. One tile solves one quadratic assignment problem of 64 facilities and 64 locations by simulated annealing on ASAP7. Release 1.2 runs the core clock at 1.0 GHz. The speed grade of release 1.3 runs it at 1.25 GHz (0.8 ns), with the function of release 1.2 and every other target unchanged. Release 1.4 keeps release 1.3 and adds spare cells to the base layers of both levels (section Spare cells). Release 1.5 adds the status bit ``FROZEN`` to the top of release 1.4 by a metal-only ECO on those spares (section Frozen status bit). Release 2.0 writes ``FROZEN`` in the RTL and builds a new base with spares in both clock domains (section Spare cells). The accelerator carries 32 tiles. The tile is hardened as two levels: the annealing partition ``qap_part``, placed four times, and the top ``qap_tile`` with the shared logic and four SRAMs. The ports and registers are given in the Cassis-QAP interface note.

Function
--------

Problem and cost
~~~~~~~~~~~~~~~~

The flow matrix F and the distance matrix D are 64 x 64 with unsigned 8-bit entries and a zero diagonal. The permutation p gives the location p(i) of facility i, and pinv is its inverse. The tile keeps the local-field matrix H of 32-bit two's complement entries:

.. code-block:: none

   H[i][k] = sum over j of F[j][i] * D[p(j)][k]

For symmetric F and D, H[i][k] is what facility i would pay against all others if it sat at location k, and the cost of the assignment is

.. code-block:: none

   cost = sum over i of H[i][p(i)]

All sums in the tile wrap modulo 2^32. For 8-bit entries the true values stay below 2^23 in H and below 2^29 in the cost, so the wrapped sums are exact.

Trial
~~~~~

A trial takes one facility a at la = p(a) and evaluates its exchange with every facility b = pinv(k), for every location k (a slot):

.. code-block:: none

   delta(k) = 2 * ( H[a][k] - H[a][la] + H[b][la] - H[b][k] + 2 * F[a][b] * D[la][k] )

This is the change of cost if a and b swap locations, for symmetric F and D with a zero diagonal. The slot k = la is masked. Each slot draws a 10-bit uniform value u(k), and its noise is

.. code-block:: none

   noise(k) = (T * NL[u(k)]) >> 16
   NL[u]    = round(-ln((u + 0.5) / 1024) * 256)        u = 0 to 1023

where T is the temperature, unsigned with 8 fraction bits, and NL is an 11-bit table (NL[0] = 1952, NL[1023] = 0). The metric of a slot is m(k) = delta(k) - noise(k), computed exactly from the 32-bit delta. A slot is accepted when m(k) < 0 and k is not la, so a zero change is never accepted at T = 0. Of the accepted slots, the one with the smallest m wins, and ties go to the lowest k. A trial with no accepted slot is a reject.

Exchange and update
~~~~~~~~~~~~~~~~~~~

When slot k wins, b = pinv(k) and lb = k. The tile sets p(a) = lb, p(b) = la, pinv(la) = b and pinv(lb) = a, adds delta(k) to the cost, and rewrites every entry of H:

.. code-block:: none

   H[i][k] += (F[a][i] - F[b][i]) * (D[lb][k] - D[la][k])

The flow differences fd(i) = F[a][i] - F[b][i] and the distance differences dd(k) = D[lb][k] - D[la][k] are 9-bit signed values, and each product is 17 bits. If the new cost is below the best cost (signed compare), the best cost and a snapshot of the best permutation take the new values.

Building H
~~~~~~~~~~

After START the tile builds H in 64 sweeps. Sweep j uses fd(i) = F[j][i] and dd(k) = D[p(j)][k]. Sweep 0 writes H[i][k] = fd(i) * dd(k), and sweeps 1 to 63 add the product. The partitions then return the sum of their site entries H[i][p(i)], which gives the initial cost. The initial cost is also the first best cost, and the loaded permutation the first best permutation.

Random draws
~~~~~~~~~~~~

Both generators are 32-bit xorshift generators. One step is

.. code-block:: none

   x = x ^ (x << 13)
   x = x ^ (x >> 17)
   x = x ^ (x << 5)

on 32 bits. At START, the picker is loaded from ``SEED_PICK`` and the noise generator from ``SEED_NOISE``. A seed of zero is replaced by 0x6D2B79F5.

- Facility picker. At START the picker steps once, and the first trial's facility is bits 31 to 26 of the new state. At the start of each trial it steps once more and draws the next trial's facility the same way. So the facility of trial t is draw t, counting draws from 0.
- Noise. Each trial steps the noise generator 32 times, once for each slot pair. Step j of the trial (j = 0 to 31) gives u(2j) from bits 9 to 0 and u(2j+1) from bits 25 to 16 of the new state. Every trial draws all 32 steps, whatever it accepts.

Cooling and the run
~~~~~~~~~~~~~~~~~~~

A run is ``LEVELS`` x ``STEPS`` trials. Trial t uses the temperature T(t / ``STEPS``), where T(0) = ``T0`` and T(n+1) = (T(n) * ``ALPHA``) >> 16, taken from the whole 48-bit product. When the last trial completes, the tile sends the results on the unload stream. The counts of trials and accepted trials and the anneal cycle count go out with them.

A run may also stop on a target cost. With ``STOP_ON_TARGET`` set in ``OPTIONS``, the run controller compares ``BEST_COST`` with ``TARGET_COST`` (signed) wherever a trial would start: in the cycle before the first trial would start, against the initial cost, and in each trial's completion cycle. When the best cost is at or below the target there, no trial starts and the run ends in that cycle, as after its last trial by count. Release 1.2 added the stop by an ECO on the routed top of release 1.1. From release 1.3 on it is part of the RTL, and both levels are built with it.

The change adds 35 flip-flops to the top: ``TARGET_COST`` (32) and ``STOP_ON_TARGET`` on the configuration bank's gated clock, ``TARGET_MET`` beside ``RUN_DONE``, and the registered comparison of ``BEST_COST`` with ``TARGET_COST`` in the run controller. The comparison is registered so that it adds no logic to the paths that start a trial. ``BEST_COST`` settles two cycles after an accept and the configuration changes only outside a run, so the registered result is current wherever the stop is judged, which an assertion in the run controller states. Every new flip-flop is a scan flip-flop in the chain of its own clock leaf.

We estimate the change at about 230 cells from the patched RTL's synthesis. The whole synthesized top grows by 135 cells (35 flip-flops, 73 buffers and 27 gates), but synthesis rebuilds the cones around the change, so that figure hides what the change itself needs. Compared cone by cone with the routed top of release 1.1, the patched synthesis needs the 35 flip-flops, 148 gates of its own and about 20 small mends of existing signals, about 230 cells in all.

Frozen anneal
~~~~~~~~~~~~~

A temperature level is frozen when all ``STEPS`` of its trials complete without an accept. Release 1.5 shows this in bit 3 of ``STATUS``, ``FROZEN``, so that a host can start the next run hotter. No command ends a run early, and ``rst_n`` aborts it. The bit read 0 in every earlier release. It is sticky like ``RUN_DONE``.

- A level counts when its last trial completes, whether a next level follows or the run ends by count. The last trial of a frozen level is always a reject.
- A run without trials (``STEPS`` or ``LEVELS`` zero, or a target met by the initial cost) sets nothing. A target stop sets nothing either, since it ends the level at the completion of the accepted trial that met the target.
- Let cycle t be the cycle of the decision that rejects a frozen level's last trial. ``FROZEN`` is set at the clock edge that ends cycle t + 1, so that a read of ``STATUS`` whose access is served in cycle t + 1 returns 0 in bit 3 and one served in cycle t + 2 returns 1. The level is judged in cycle t + 1, which gives the lag.
- An accepted START clears the bit at the edge that ends the cycle after the START, and CLEAR at the edge that ends its own cycle. A set in the cycle of a CLEAR wins, as for ``RUN_DONE``. A set never meets a START, since a START is accepted only in ``LOADED`` and a set happens only in ``ANNEAL`` or ``UNLOAD``.
- A core reset clears the bit, and a ring reset keeps it.

Section Frozen status bit gives the registers that set and clear the bit.

Next facility's location
~~~~~~~~~~~~~~~~~~~~~~~~

The next trial's facility a' is drawn one trial ahead, so that the partitions can capture its row and column during the current trial. Its location is taken from p after any exchange of the current trial: la' = lb if a' = a, la if a' = b, and p(a') otherwise.

Architecture
------------

Levels and units
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
   * - ``qap_part``
     - ``u_part0`` to ``u_part3``, west to east
     - rows 16P to 16P+15 of H in four ``fakeregfile_128x64`` two-port macros, ``LANES`` update lanes, the row buffer, the column and site registers, slot partial sums for the return, a ring station
   * - ``qap_tile``
     - one
     - F and D in four ``fakeram7_64x256`` macros, the top logic in ``u_top``, and the four partitions

The top logic contains the load and unload stream controllers with the load checks, the F and D memory controller, p and pinv, the trial sequencer and facility picker, candidate evaluation two slots a cycle, the noise generator and Metropolis acceptance, geometric cooling, cost and best-cost tracking with the best permutation, the broadcast sequencer, and a ring station with the control and status registers.

SRAMs, clock gates and synchronizers sit behind wrappers: ``qap_rf_128x64``, ``qap_ram_64x256``, ``qap_clock_gate``, ``qap_sync`` and ``qap_reset_sync``. The kit ships no usable model for either macro, so we keep behavioural models with the LEF's pin names for simulation.

``LANES`` in ``qap_pkg`` is 8. The accepted range is 4 to 8, and only 4 and 8 divide the eight entries that the four macros of a partition deliver each cycle.

Memories
~~~~~~~~

Partition P owns facilities 16P to 16P+15, local row r. Macro m holds columns 16m to 16m+15, and word 8r + c holds column 16m + 2c in bits 31 to 0 and column 16m + 2c + 1 in bits 63 to 32 of row r.

At the top, row i of F is word i of two macros: ``u_flow0`` holds columns 0 to 31 and ``u_flow1`` columns 32 to 63, entry e in bits 8e+7 to 8e. D is held the same way in ``u_dist0`` and ``u_dist1``. The loader gathers four beats into one 256-bit word, since these macros have no write mask.

Each memory port is clocked only in a cycle that uses it. The macro views charge their clock energy on every edge of a clock pin whatever the enables say, so a free-running clock would cost the register files and SRAMs more than half of the tile's power. The wrappers therefore clock each port through a clock gate of its own.

.. list-table::
   :header-rows: 1

   * - Macro pin
     - Gate
     - Has an edge in a cycle with
   * - register file ``rclk``
     - ``u_read_gate``
     - ``read_enable`` (sweep read, row-buffer refill or column read of this bank)
   * - register file ``wclk``
     - ``u_write_gate``
     - ``write_enable`` (sweep write of this bank)
   * - SRAM ``clk``
     - ``u_clock_gate``
     - ``chip_enable`` (a read or a write)

The macro's own enable pins stay connected, so the gated clock changes nothing that the macro stores or returns. A read port's output holds between reads, as before. The memories are in no scan chain, and their gates' test enables are tied low. In ``shift`` a memory port is therefore clocked only when the random values shifting through the chains happen to raise its enable. Its contents are not defined after shift, and the design never relies on them, since the build sweeps write all of H and a load writes F and D.

Sweep
~~~~~

A sweep visits rows r = 0 to 15 and column pairs c = 0 to 7 in that order, with all four macros and all four partitions in lockstep. At ``LANES`` = 8 each macro reads one word and writes one word a cycle, so a sweep takes 128 cycles. At ``LANES`` = 4 a step covers macros 0 and 1 and the next macros 2 and 3, and a sweep takes 256 cycles. Both ports of every macro are busy for the whole sweep.

As each new entry is written, each partition captures:

- its site entries H[i][p(i)], with p after the exchange,
- the entries of the next trial's column la' into its next-column register,
- the whole row a' into its row buffer, if it owns a' (eight entries a cycle while the sweep is on that row).

The next trial therefore starts without a macro read.

Trial in the partitions
~~~~~~~~~~~~~~~~~~~~~~~

At a TRIAL command each partition takes the column captured for this trial, so that col[i] = H[i][la], and keeps site[i] = H[i][p(i)] and loc[i] = p(i) for its rows. The owner of a streams row a from its row buffer in location order, two entries a cycle. For each slot k every partition returns a 32-bit partial sum:

- the owner of a contributes H[a][k] - site[a],
- the partition with a row i at loc[i] = k contributes col[i] - site[i], which is H[b][la] - H[b][k],
- a partition that owns both adds the two, and one that owns neither returns zero.

The top adds the four partial sums and 2 * F[a][pinv(k)] * D[la][k], and doubles the result. F row a and D row la are read into registers at the start of the trial.

During the trial every partition reads column la' into its next-column register, 16 reads from macro la'/16. The owner of a' refills its row buffer from its macros, one word a cycle in location order, one cycle behind the stream, so that each word lands in entries that have already been sent. The column reads take the cycles in which the refill does not use that macro.

Broadcast and return
~~~~~~~~~~~~~~~~~~~~

``bcast_data`` is 96 bits with ``bcast_valid``, ``ret_data`` is 64 bits with ``ret_valid``. Every signal between the levels is registered on both sides of the boundary, with nothing registered in between. Bits 95 to 92 of a broadcast beat hold the command.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Fields
   * - TRIAL
     - 1
     - a in 5:0, la in 11:6, a' in 17:12, la' in 23:18
   * - SWEEP
     - 2
     - a in 5:0, la in 11:6, b in 17:12, lb in 23:18, a' in 29:24, la' in 35:30, write in 36, build in 37, the flow differences of row 0 for partition P in 38+9P+8 to 38+9P
   * - DATA
     - 3
     - ``LANES`` distance differences, lane l in 9l+8 to 9l; a flow difference in 80:72, its partition in 82:81, its valid in 83
   * - SITES
     - 4
     - none

Unused bits are zero. A SWEEP header is followed on consecutive cycles by 128 DATA beats at ``LANES`` = 8 (256 at 4). At ``LANES`` = 8, beat 8r + c belongs to row r and column pair c, and lane l to macro l/2 and column 16(l/2) + 2c + (l mod 2). At ``LANES`` = 4, beat 16r + 2c + g belongs to row r, column pair c and macro pair g, and lane l to macro 2g + l/2. The first four beats of row r, for r below 15, carry the flow differences of row r + 1 for partitions 0 to 3 in turn.

In a build sweep (build = 1) the header's a is the row j of F, la = p(j), and the owner of j sets loc[j mod 16] = la. In an exchange sweep (build = 0) the owners of a and b set loc to lb and la. The write bit is set only in the first build sweep.

After TRIAL, each partition returns 32 beats on consecutive cycles. Beat j carries the partial sum of slot 2j in bits 31 to 0 and of slot 2j + 1 in bits 63 to 32. After SITES each partition returns one beat with the sum of its 16 site entries in bits 31 to 0.

Partition timing contract
~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles count from the one in which a beat is in the partition's input register.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - DATA beat to the write of its entries
     - 3 cycles (``SWEEP_WRITE_DELAY``)
   * - next command after a sweep
     - may arrive in the cycle after the sweep's last write
   * - TRIAL to its first return beat
     - 4 cycles or fewer, the same in every partition
   * - next command after a trial
     - may arrive 4 cycles after the last return beat
   * - consecutive sweeps
     - a SWEEP header may follow the last DATA beat of the previous sweep at once
   * - SITES to its return beat
     - 18 cycles
   * - next command after SITES
     - may arrive 4 cycles after the return beat

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` runs at 0.8 ns in ``func`` (1.0 ns in release 1.2) and 10 ns in ``shift``. ``ring_clk`` runs at 10 ns in both and is asynchronous to ``clk``. ``func`` holds ``scan_en`` and ``test_mode`` at 0, ``shift`` holds both at 1.

The only crossings are inside the ring stations. A register access crosses by a request toggle and an acknowledge toggle through three-stage ``qap_sync`` chains, with the address, data and answer held stable while they cross.

Each level synchronizes ``rst_n`` and ``ring_rst_n`` in its own ``qap_reset_sync``, whose assertion and release are both synchronous, and which holds its reset released in test mode. Every other flip-flop has a synchronous reset or none, since ASAP7's scan flip-flops have no asynchronous reset. Each ring station also samples the other domain's synchronized reset through a two-stage ``qap_sync``. Both halves of the access handshake stay in reset while either reset is asserted. The other domain's reset crosses in two stages and the toggles in three, so that a reset reaches the far side before any toggle that it cleared. A reset of one domain alone can therefore neither start nor replay an access. The held address, write data and answer take no reset. They change only when an access starts or is served, and the far side can still take them for an access in flight until the reset has crossed to it, so a reset that met them would split the access. The ring's pass-through path is reset by ``ring_rst_n`` only.

Registers with a reset that sit behind a clock gate take the reset into the gate's enable, since a synchronous reset needs a clock edge. Data-only registers (lanes, captures, row buffer, differences) have no reset.

Full scan uses one set of chains per clock. A partition has two ``clk`` chains and one ``ring_clk`` chain. Chains are stitched after placement, by clock gate and then by location, so that most links join flip-flops on one branch of the clock tree and need no hold buffer. The test enable of the registers' clock gates is ``scan_en``. The memories' clock gates have their test enable tied low, as stated under memories.

Floorplan
---------

The tile is a 5:1 rectangle that fits the tile column pitch, with the router to the north and the next tile to the south. The four partitions sit in a row, and the top's logic and SRAMs sit at the center.

.. code-block:: none

   north: streams, clk, rst_n at the center; scan ports beside them
   +--------+--+--------+--+----+-----------+----+--+--------+--+--------+
   |        |  |        |  | F  |           | D  |  |        |  |        |
   | u_part0|ch| u_part1|ch|    | top logic |    |ch| u_part2|ch| u_part3|
   |  R0    |  |  R0    |  | F  |           | D  |  |  MY    |  |  MY    |
   +--------+--+--------+--+----+-----------+----+--+--------+--+--------+
   west: ring in, ring_clk                                east: ring out

- The partition's height is the tile's core height, and its width follows from a starting utilization of 54%: synthesized cell area with scan flip-flops, over core area less macro area. Rows are 0.27 um and the outline snaps to 2.16 um in height and 0.432 um in width.
- The two F macros are stacked at the west side of the center (MY, pins east) and the two D macros at its east side (R0, pins west), so all four face the logic between them.
- ``u_part2`` and ``u_part3`` are mirrored copies, so that every partition's pins, which all lie on its east edge, face the center. Plain channels between neighbours are 10 um wide and carry top-level repeaters and the partitions' clock pins.
- Inside a partition the four register files stand in two columns of two, never turned: the west column MY with its pins east, and the east column R0 with its pins west, facing an 18 um lane band between them. The row buffer, slot logic, ring station and boundary registers lie east of the columns, by the pins.
- Partitions route on M1 to M5 and put their supply pins on M5 straps. The top routes up to M7 and crosses partitions on M6 and M7 only. M8 and M9 carry the power grid, with the tile's supply pins on M9.

Outline
~~~~~~~

The outline follows from the partition's synthesized area (run r03):

- The partition's cell area is 2,897.1 um2. At 54% it needs 5,365 um2 of core less macros, and with its four register files (4 x 8.36 x 33.6 = 1,123.6 um2) 6,489 um2. Its core is as tall as the tile allows, 93.96 um (a 95.04 um die on the 2.16 um grid with 0.54 um margins), so it is 69.06 um wide, and the die snaps to 70.416 x 95.04 um. The utilization is then 53.7%.
- The 1.25 GHz grade's RTL at its freeze synthesizes to a partition cell area of 2,889.5 um2 with scan flip-flops (run r16). At 54% it needs 5,350.9 um2 of core less macros and 6,474.5 um2 of core, which at 93.96 um of height is 68.91 um wide, and the die again snaps to 70.416 x 95.04 um. The utilization is 53.6% (2,889.5 over 5,391.2 um2), so the grade keeps the outline of release 1.2, and the tile's outline with it.
- The tile's core holds the partitions' height with a 2.16 um margin, so the die is 99.36 um tall and, at 5:1, 496.8 um wide.
- Four partitions and four 10 um channels take 321.7 um of the 492.5 um core width, which leaves 170.8 um for the center. The two SRAM columns take 66.5 um of that, and the top logic band is 104.3 um wide.

Floorplan at 0.8 ns
~~~~~~~~~~~~~~~~~~~

- The SRAMs keep their places and orientations, pins facing the logic band. The load unit's 256-bit write word goes to all four SRAMs, two at the west side of the band and two at the east, so each write-data net spans the 104 um band whatever the orientation. In the tile routed at 0.8 ns (run r14), 1,310 buffers and inverters stand behind the 1,024 write-data pins: 676 hold buffers, 386 repair buffers and 248 from synthesis. The hold buffers come from the macros' 50 ps of library hold against about 45 ps of clock-to-output at FF, with each macro clocked 13 to 27 ps after the write word's flip-flops. A copy of the write word for each SRAM column would remove the wire's repair buffers for 256 more flip-flops, but not the hold buffers. We take the hold at its cause: after the tree is built, each SRAM's clock gate takes its clock one buffer level higher up the register tree at a time, until the macro is clocked at least 40 ps ahead of the top's mean register arrival at SS, so that it is clocked ahead of the flip-flops that feed it and its read data arrive earlier too. In run r17 the flow SRAMs' gates climbed two levels and the distance SRAMs' gates three. Every macro clock pin stays within the 100 ps skew limit, which the flat clock check holds.
- The partition's minimum input delay on ``bcast`` and ``scan_in`` follows the tile's early timing (section Port budgets).
- The router's buffering against crosstalk stays off at 0.8 ns. No limit of the specification asks for it, the sign-off does not judge crosstalk, and at the tile it added 5,289 buffers in release 1.0 that lengthened the very wires whose delay the faster clock shortens. Crosstalk delay and glitch noise remain unanalysed, as in release 1.2.

Sizes and budgets
-----------------

Cells and areas
~~~~~~~~~~~~~~~

Cells are counted at synthesis, with scan flip-flops at scan size and the macros apart. The figures are from run r03 in the run table.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area
     - Outline
   * - ``qap_part`` (``LANES`` = 8)
     - 15,303
     - 5,479
     - 2,897 um2
     - 70.4 x 95.0 um, 53.7% utilization
   * - ``qap_tile`` top logic
     - 22,609
     - 6,279
     - 4,054 um2
     - 496.8 x 99.4 um, center 170.8 um wide

``LANES`` stays at 8. At 8 the partition has 15,303 cells, and at 4 it would have fewer, so 8 is the nearer to the planned 21,000. The row buffer and the captures are fixed costs that the lanes do not scale. The top logic came out 41% above its estimate of 16,000 cells. F row b and D row lb are kept in registers and the differences are formed per beat, which saved about 2,500 cells against 64 x 9-bit difference registers, and p, pinv and the best permutation with their 64-way lookups take most of the rest.

With four partitions the tile holds 83,800 cells and 20 macros at synthesis, before clock tree and repair buffers.

The sign-off limits set each level's cell figure at twice its estimate, 42,000 for the partition and 32,000 for the top. These figures are ceilings, set high on purpose because synthesis settings alone move a cell count by about half. The estimates of 21,000 and 16,000 are planning figures rather than bounds, and the sizes in the table above are the ones that the design has at ``LANES`` = 8.

Trial and update timing
~~~~~~~~~~~~~~~~~~~~~~~

The cycle table of the 1.25 GHz grade is that of release 1.2. The rework at 0.8 ns builds faster circuits in the existing stages and adds no stage to a trial, a sweep or the broadcast (section Timing plan at 0.8 ns). The testbench takes its expected cycle counts from the first five rows and the sweep.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles, as built
     - Bound
   * - trial start to first slot pair in the top's input register
     - 6 (the pair is there in cycle 7, counting the start as cycle 1)
     -
   * - slot pairs
     - 32
     -
   * - last slot pair in the top's input register to decision
     - 7
     -
   * - trial that accepts nothing, start to decision

     - 45
     - 56
   * - decision to first rewritten entry in ``u_part0`` and ``u_part3``
     - 9
     - 11
   * - sweep
     - 128
     -
   * - accepted trial, start to last rewritten entry
     - 180
     - 184

A trial starts in the cycle after the previous one completes. Counting the decision as cycle 1, the first entry is written in cycle 9: the F and D read address, the read data and the header's differences in one stage, the header in the top's output register, the first DATA beat in the top's output register, the DATA beat in the partition's input register, the old word and the product, the sum, and the write. The two spare cycles are the only room for an added stage, so the broadcast wires across the channels must close in one cycle.

The bench's workload takes 47,770 cycles at 1.0 ns and 48,163 at 0.8 ns (run r14). The run is the same, but the ring accesses that start and read it take a fixed time of 10 ns ring cycles, which is more core cycles at the faster clock. At 0.8 ns the workload takes 38,530 ns against the specification's 39,800 ns (49,750 cycles), at least 1.2 times the throughput of release 1.2. The 1,587 cycles left would pay for about six stages added to every trial of the workload's 256, but the accepted trial has only 4 spare cycles and the decision-to-write path 2. One stage added in the evaluation makes a rejected trial 46 cycles, an accepted one 181 and the workload 48,419 cycles (38,735 ns), and the noise of each slot pair would then need one more register to stay aligned with its pair. One stage added between the decision and the first write makes an accepted trial 181 cycles and the latency 10.

Timing plan at 0.8 ns
~~~~~~~~~~~~~~~~~~~~~

The folded RTL of release 1.2, synthesized and placed at 0.8 ns with no other change (run r14), misses setup at SS by 166.4 ps in the partition and by 186.1 ps in the top, with scan flip-flops, clock gates, the 5% derates and the 30 ps uncertainty in, ideal clocks and no setup repair yet. The partition's misses are its ``scan_out`` budget and one lane sum 3.9 ps short. The top misses at 412 endpoints in 38 classes, led by the slot products and sums of the evaluation, the noise products and the cost update.

Routed with the flow's repair, the same RTL meets setup in the top at +41.6 ps by the flow's own report (run r14), but repair pays for it: the top grows to 31,381 cells against 28,827 in release 1.2, SLVT cells to 14.2% against 5.5%, and hold buffers to 5.2% of cell area against 3.8%. The routed partition misses only its ``scan_out`` budget (-130.8 ps) and, by 0.4 ps at SS, hold at a scan input. We therefore rework the RTL and its synthesis at the causes that placement shows, so that synthesis and not repair meets the clock, and judge the result routed and in flat timing.

The top's classes share one cause. The noise unit forms T * NL from 3-bit digits, and each digit's product of the 32-bit temperature with a 3-bit digit takes a whole carry-propagate sum. Synthesis estimates that path 192 ps late at 0.8 ns and then judges the clock out of reach, so it aims only at what is in reach and builds the other sums of the top, which have time at that relaxed aim, as ripple carry chains of majority gates. The slot sums in ``u_evaluate`` are 30 such gates deep (159.2 ps late) and the 8 x 8 slot products end in a ripple of full adders (186.1 ps late).

The rework adds no stage. Every class of run r14 is in one row.

.. list-table::
   :header-rows: 1

   * - Classes (run r14, placed, SS)
     - Cause
     - Rework in the same stage
   * - ``u_noise`` temperature and ``logarithm`` into ``digit_product``, -166.0 and -156.1 ps
     - a 32 x 3 product in one stage, and the clock relaxed behind it
     - T and its odd multiples 3T, 5T and 7T held in registers of the noise unit one cycle behind the temperature, so that each digit's product is a choice among registers and the temperature drives four sums in place of eight products. An assertion states that the multiples equal T wherever a digit product reads them.
   * - ``u_evaluate`` sums and products, ``u_accept`` metric and accept, ``u_cost`` cost and best cost, ``u_noise`` pair sums and final sum, ``u_cooling`` partial product, ``u_rows`` and ``u_broadcast`` into ``bcast_data``, the run-controller counters, the target comparison, the register bank into ``unload_data``, -159.6 to -2.3 ps
     - ripple carry chains and narrow logic built under the relaxed clock
     - synthesis at the full clock once it is in reach, and at its high effort, which builds fast carry networks where the timing asks for them
   * - ``u_noise`` state into ``logarithm``, -98.2 ps
     - the xorshift step and the 1,024-entry table in one stage, built under the relaxed clock
     - as above. If it still misses, the generator state runs one step ahead, since the draws depend on no data.
   * - ``load_valid`` into the load count, -104.6 ps
     - a port that arrives 450 ps into the cycle selects the first position and then drives an 11-bit increment
     - the position, its increment and the matrix-write decode formed from registers alone, so that ``load_valid`` only enables them. No register is added.
   * - ``load_valid`` into the run controller, ``load_ready`` and the best cost, -12.6 to -10.4 ps
     - the START refusal, which the interface fixes in the same cycle
     - none in the RTL. Routed, these paths meet with 42.6 ps and more (run r14).
   * - ``unload_ready`` into ``unload_data``, -40.7 ps
     - the port enables 70 registers whose next beat is already formed
     - none in the RTL. Routed, it meets with 45.3 ps.
   * - partition ``scan_out`` and the tile's ``scan_out``, -166.4 and -39.5 ps
     - the budget of 750 ps outside the partition leaves it 20 ps at 0.8 ns
     - the budgets below

T changes at a trial start, at START and at reset. After each of these the first noise step comes at least seven cycles later, and the digit products read the multiples in the cycle after a step, so no reader sees a stale multiple.

Should a class not close in its stage, the room for a stage is the 4 spare cycles of the accepted trial, of which a stage in the evaluation takes one from the trial that accepts nothing too (45 of 56), and the 2 spare cycles from decision to first write. Every added stage is entered in the cycle table above, and the bench follows that table.

Clock budgets
~~~~~~~~~~~~~

- Each partition's ``clk`` insertion delay, from its ``clk`` pin to every flip-flop and register file clock pin, is budgeted at 200 ps and must be met within 25 ps at SS. Its ``ring_clk`` budget is 150 ps. We keep both at 0.8 ns. The partition's tree, from one pin to about 5,500 sinks over 70 x 95 um, measured 196.0 ps (register files 202.8 ps) and 141.7 ps at SS when routed at 0.8 ns (run r14), so a shorter budget would need a different tree and not a different figure. The top drives each partition's ``clk`` pin early by that insertion, so that the partitions' sinks land with the top's own sinks. Release 1.2 measured 330.8 ps of insertion and 32.7 ps of skew across both levels at SS, against limits of 600 ps and 100 ps, which do not depend on the period. At 0.8 ns the 5% late and early derates on 330 ps of insertion cost about 33 ps of a cycle on paths whose ends share little of the tree, the same as at 1.0 ns but a larger share of the cycle.
- The top drives each partition's ``clk`` pin early by the partition's insertion, which its timing views carry. The first estimate put every sink near 450 ps at SS. The top's own tree came out shorter, and in release 1.2 every sink of both levels lands between 300 and 338 ps at SS.
- The top's ``ring_clk`` tree runs from the west pin to ``u_part3`` over about 420 um. It is bounded to 40 ps of skew, which kept the four partitions' ring pins within 10.5 ps of each other at SS in the routed tile of run r14 (10.9 ps in release 1.1). Every ring path has a 10 ns cycle, and the hold check at each partition boundary judges the spread.

Port budgets
~~~~~~~~~~~~

Tile ports count from the mean clock arrival at the registers: 450 ps each way for ``load_*`` and ``unload_*``, and 5.0 ns each way for ``ring_in_*`` and ``ring_out_*``, with a BUFx2 driver and a 5 fF load. At 0.8 ns the stream ports leave 320 ps inside the tile, from the pin to the first register and from the last register to the pin, against 520 ps at 1.0 ns. A stream port therefore drives only an enable or a select, and every stream output comes from a register. The data outputs come straight from theirs, and ``load_ready`` and ``unload_valid`` pass one gate that takes them low with the synchronized core reset.

Every ``bcast`` and ``ret`` bit is registered on both sides of the partition boundary, and the top's boundary flip-flops share the partitions' clock arrival. One cycle of 800 ps less 30 ps of uncertainty holds both halves, 770 ps against 970 ps at 1.0 ns. In the tile routed at 0.8 ns (run r14), ``u_part0/bcast_data[12]`` arrives about 389 ps after the partition's reference clock, which is the top's clock-to-output, its repeaters and up to 250 um of wire to an outer partition. Inside, the partition uses 158 ps for ``bcast`` (99 ps of it hold buffers, at a minimum input delay of 0 ps) and 110 ps for ``ret``. We split the 770 ps as 490 ps outside and 280 ps inside, for ``bcast``, ``scan_in`` and ``ret`` alike. Nothing at the top stops at the partition pin, so the top's share is judged by flat timing across both levels, and the budget table of the hand-off gives each side's use.

A core scan chain enters a partition from a top flip-flop like the broadcast, and leaves it for a tile pin at the north center, which keeps 450 ps of the cycle outside the tile. At 1.0 ns the partition's ``scan_out`` kept 220 ps for its last flip-flop and the top 300 ps for its wire. At 0.8 ns the 320 ps inside the tile are split as 170 ps in the partition and 150 ps of top wire, so the partition's ``scan_out`` has 600 ps outside. The last flip-flop of each chain is stitched beside its pin, and the top wire is up to 250 um of repeated M6 and M7. The routed tile of run r14 met the tile's ``scan_out`` budget with 107.9 ps to spare.

The early side follows the tile's own timing. A ``bcast`` bit leaves one top flip-flop for all four partitions, so its earliest arrival is that of the nearest partition. In the tile routed at 0.8 ns the earliest ``bcast`` arrival at FF is 69.8 ps after the partition's mean register clock (``u_part2/bcast_data[25]``, stage report of run r14). The top's flip-flops spread over 21.5 ps at SS and 38 ps in release 1.2, and a new placement moves the repeaters, so we keep 30 ps below that figure: the minimum input delay of ``bcast`` is 40 ps, in place of 0 ps. ``scan_in`` keeps 0 ps, since its drivers are whichever top flip-flops end a chain segment after stitching. If a later tile brings a ``bcast`` bit in earlier than 40 ps, its hold check against the partition's view fails at the top and the top repairs it there.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Outside delay, max
     - Outside delay, min
   * - ``bcast_valid``, ``bcast_data``
     - clk
     - 490 ps in
     - 40 ps in
   * - ``scan_in``
     - clk
     - 490 ps in
     - 0 ps
   * - ``ret_valid``, ``ret_data``
     - clk
     - 490 ps out
     - 0 ps
   * - ``scan_out``
     - clk
     - 600 ps out
     - 0 ps
   * - ``ring_in_*``, ``scan_ring_in``
     - ring_clk
     - 6,000 ps in
     - 0 ps
   * - ``ring_out_*``, ``scan_ring_out``
     - ring_clk
     - 6,000 ps out
     - 0 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 400 ps and 2,000 ps to the synchronizer
     -

The tile bounds ``rst_n`` from its pin to every reset synchronizer of both levels to one period of ``clk``, 800 ps, so that the top and the partitions release within one edge of each other. The paths between ``clk`` and ``ring_clk`` pass only through the ring stations' synchronizers and held fields, which no reset changes, and are bounded to 1,000 ps. The far side takes the held fields no sooner than two whole cycles of its clock after the toggle moves, 1,600 ps at 0.8 ns.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is held within 3% per rail across both levels. Their drops add, so the partitions get 1.0% and the top 2.0%. For the analysis each 128x64 register file counts 2.0 mW and each 64x256 SRAM 3.5 mW.

Power is measured on the bench's workload. Release 1.1 holds the partition to at most 29.0 mW and the tile to at most 145 mW, against 34.40 mW and 169.78 mW at release 1.0, when every memory clock pin toggled in every cycle. With each memory port clocked only by its own access (section Memories) the register files' ports are clocked in about 61% of the workload's cycles, and the SRAMs in a few cycles a trial. Run r12 measures 25.89 mW and 124.56 mW. These figures rest on the macros' typical views and stated power, and are estimates.

Hold buffers stay under 10% of cell area, and SLVT cells under 25% of cells. After routing (run r12) hold buffers are 2.5% of the partition's cell area and 3.8% of the top's, and SLVT cells are 2.8% and 5.5% of cells.

RTL freeze
----------

Release 1.2's RTL was frozen at commit 33fd076, the first commit on which the partition passed the whole sign-off with the final bench, and later changed only with a reason from a report, a review or a failing test (the memory clock gates of release 1.1, run record r12, and the stop on a target cost of release 1.2, run record r13).

The 1.25 GHz grade's RTL is frozen with the RTL of commit 7b85a68, the last change to ``rtl/``, after the first full pass at 0.8 ns (run r16). At the freeze:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flip-flops
     - Cell area (scan size)
     - Outline
   * - ``qap_part``
     - 15,303
     - 5,479
     - 2,889.5 um2
     - 70.416 x 95.04 um, 53.6% starting utilization
   * - ``qap_tile`` top logic
     - 23,403
     - 6,451
     - 4,134.0 um2
     - 496.8 x 99.36 um, four partitions in a row with 10 um channels

The cycle table is that of section Trial and update timing, unchanged from release 1.2. An RTL or bench change after the freeze needs a reason from a report, a review or a failing test, and is recorded in a run record.

Spare cells
-----------

Release 1.4 adds spare cells to the base layers of both levels, so that a fault found after the base masks are made can be fixed by changing metal and via layers alone. The function, the constraints, the limits and the outline are those of release 1.3. A spare is an ordinary placed cell whose inputs are tied and whose outputs drive nothing, until an ECO cuts its tie wires and joins it to the design.

Cluster
~~~~~~~

Spares come in clusters of one fixed content, derived from the kinds of fix that this design's units would need. Every cell is RVT at the smallest drive that the flow already uses, since an ECO cell must be slow enough to meet hold where it lands, and the flow bars the ``xp`` drives.

.. list-table::
   :header-rows: 1

   * - Kind of fix
     - Example in this design
     - Cells of a cluster
   * - decode or control term
     - one more term in a clock gate's enable or in a command decode of the run controller or the partition's control
     - 2 NAND2x1, 2 NOR2x1, 1 OAI21x1
   * - datapath bit
     - one bit of a lane sum, a slot sum or the cost compare, or a select
     - 1 XOR2x1, 1 AO22x1
   * - polarity or delay fix
     - an inverted enable, or a hold fix on a short path
     - 4 INVx1, 1 BUFx2
   * - new state bit
     - a sticky flag or a pipeline stage of a control signal
     - 2 SDFHx1, 1 AO22x1 as the hold select
   * - constants
     - the ties of the cluster's own inputs
     - 1 TIELOx1, 1 TIEHIx1

With an inverter the NAND2 and NOR2 make any function of two inputs, and the OAI21 a three-input AND-OR term. The XOR2 and an AO22 make a sum bit or a 2:1 select. An inverter pair adds about 15 ps at FF, where hold binds, to a path that misses hold, and the four inverters and the buffer of a cluster about 45 ps. A new state bit is a spare flip-flop with the second AO22 feeding its output back through an inverter, which holds the bit where the RTL would gate its clock. Two flip-flops let a fix add a flag and its registered copy in one cluster.

A cluster holds 17 cells and 1.969 um2. The NAND2 inputs go to the tie-high cell and every other input to the tie-low cell, so that each cluster offers both constants at its pins. The tie nets and every spare gate and tie cell are dont_touch, so that repair neither buffers a tie net nor resizes or removes an unloaded spare.

Spare flip-flops
~~~~~~~~~~~~~~~~

A spare flip-flop is the design's own scan flip-flop, SDFHx1. Its clock pin is on the level's ungated ``clk`` net, its scan enable on ``scan_en`` and its D on the cluster's tie-low. The flip-flops are created before the scan chains are stitched, so that the stitching puts them on the ``clk`` chains by location, the tree builder gives them leaves of the ungated tree, and every scan and placement check takes them as ordinary flip-flops. They are not dont_touch, because the tree builder cannot connect a dont_touch flip-flop, so repair may size them.

An ECO changes only a spare flip-flop's D and its functional loads. Its QN keeps feeding the next scan input, so the new bit is scanned like every other, and the clock tree and the chains stay as they are. A register that the RTL would put behind a clock gate is built from a spare on the free clock with the AO22 hold select. A ``clk`` spare cannot hold new state of the ring domain, since its output would cross into that domain outside the crossings that the sign-off allows, so the ring domain has spares of its own from release 2.0 (section Ring clock spares).

Each spare flip-flop toggles its clock pin in every cycle. From the library at TT, a clock pin costs about 0.5 fF and 0.8 fJ of internal energy a cycle, about 1.3 uW at 1.25 GHz. The 58 spare flip-flops of a partition then cost about 0.08 mW against its 29.6 mW, and the tile's 364 (132 at the top and 58 in each partition) about 0.47 mW against its 141 mW, before the share of the leaf buffers that drive them. The ring spares' 6 flip-flops in a partition and 16 at the top toggle at the ring clock's 100 MHz, about 0.08 uW each. The sign-off's power figures of the release run give the measured cost.

Ring clock spares
~~~~~~~~~~~~~~~~~

Release 2.0 adds ``ring_clk`` clusters beside the ``clk`` clusters, so that a fault in a ring station can be fixed in metal with new state in its own clock domain. The ``clk`` clusters keep their content, names, lattice and bars. A ring cluster is sized for the fixes that a station would need, and kept small because the top has little spare area left.

.. list-table::
   :header-rows: 1

   * - Kind of fix in a ring station
     - Example
     - Cells of a ring cluster
   * - decode term
     - one more term of the packet decode or of the access decode
     - 1 NAND2x1 (inputs on the tie-high cell), 1 NOR2x1
   * - new state bit
     - a sticky flag of the station, or a pipeline stage of the ring valid, with its hold select
     - 2 SDFHx1, 1 AO22x1
   * - polarity or hold fix
     - an inverted select, or a hold fix on a short ring path
     - 2 INVx1
   * - constants
     - the ties of the cluster's own inputs
     - 1 TIELOx1, 1 TIEHIx1

The ring path carries 16 data bits through a pass-through register stage, so a datapath fix there is a select, which the AO22 makes when no new state bit needs it. A ring cluster holds 9 RVT cells and 1.210 um2. Its flip-flops are clocked from the level's ungated ``ring_clk`` net, with the scan enable on ``scan_en`` and D on the cluster's tie-low, and they are created in the same hook as the ``clk`` clusters, before the chains are stitched. The stitching therefore puts them on the ring chain (``scan_ring_in`` to ``scan_ring_out``) by location. Gates, ties and tie nets are dont_touch and the flip-flops are not, as in a ``clk`` cluster. Instances are named ``spare_ring_N_CELL`` and the tie nets ``spare_ring_N_low`` and ``spare_ring_N_high``, with N counted from 0 at each level. An ECO that uses a ring spare takes its inputs from the ring domain alone, and a ring spare flip-flop's tied D crosses nothing, so the crossings stay those that the sign-off allows.

The ring registers stand in the stations and not over the whole level, so the ring clusters cover the registers themselves rather than the area. Their centers after global placement are covered by sites within the same design reach of 13 um, each taken greedily as the candidate that covers the most registers still uncovered. The candidates are the ``clk`` clusters' candidate sites kept 3 um from every ``clk`` site, so that the two kinds legalize apart. The cover is made over all candidates and again over those that cover the westmost uncovered register, and the cover with fewer sites is kept, since along the top's long station the second needs fewer.

- In the partition the 295 ring registers span 29 um by 15 um at the north-east corner, whose diagonal extents of 34 um and 42 um two 13 um diamonds cannot cover. Three clusters are placed, which is the least, for 3.6 um2.
- At the top the 295 ring registers (the station and the ring reset synchronizer) spread 186 um along the logic band and 24 um across it. Seven clusters are placed, for 8.5 um2, which is the least, since seven of the registers lie more than 26 um from each other (run r30).

The 3% bar covers both kinds. At the top the 66 ``clk`` clusters take 130.0 um2. Against release 1.4's routed top of 4,835.7 um2 (run r21), 3% leaves 15.1 um2, room for twelve ring clusters. A ring cluster of the ``clk`` content (1.969 um2) would allow seven, which leaves no room for a cover that a placement stretches to eight, as release 2.0's did (run r28). On the routed layouts of run r30 both kinds take 2.84% of the top's 4,877.5 um2 and 1.91% of the partition's 3,175.6 um2, and the worst reach is 14.7 um for the top's ring registers and 13.6 um for the partition's.

Amount and reach
~~~~~~~~~~~~~~~~

Every ``clk`` register of a level must lie within 20 um of a complete ``clk`` cluster of the same level, and every ``ring_clk`` register within 20 um of a complete ring cluster, Manhattan, from the register's center to the center of each cell of the cluster. The spare area of both kinds together is held to the area bar. Spare area must be between 1% and 3% of the level's standard-cell area, which is the area of every placed standard cell, spares included, less fill, decap and tap cells.

- We place clusters for a design reach of 13 um. Sampling the area every 1 um leaves points up to 14.4 um from a site, and a legalized cluster's cells stand up to 3.5 um from its site, so about 2 um are left for the moves of registers by repair after the spares are placed. The top cannot buy more margin with a shorter reach: 12 um would take 75 clusters, 3.04% of its area. The spare check on the routed levels measures the reach that is met (section Effects on other checks).
- Manhattan diamonds of radius r tile the plane with their centers on a centered square lattice of pitch 2r, so the clusters sit on such a lattice of 26 um pitch. A point then has a cluster within 13 um, wherever it lies. The lattice is tried at 16 offsets within one reach, and the offset that needs the fewest clusters is kept.
- A site must lie 2 um inside the core and outside each macro's 1.08 um halo by 2 um more, so that its cluster legalizes there. Lattice points that do not are dropped.
- The standard-cell area to cover reaches to the core's edge and to the halos. It is sampled every 1 um, and the samples that no site covers get clusters of their own: from the south-west, the uncovered sample gets the site within reach that covers the most uncovered samples. Where the standard-cell area of the sample's row is narrower than a reach, the site must cover that row from one side to the other, so that a channel gets one column of clusters.
- The top's standard-cell area is the logic band between the SRAM columns and the four channels, where its boundary registers and repeaters stand.

This gives 29 clusters in the partition and 66 at the top, where each of the four channels takes a column of five or six. The greedy pass places three pairs of sites 1 um apart at the channels' north ends, which costs three clusters of area but no reach. With 1.969 um2 a cluster, the partition's spares are 57.1 um2, 1.81% of its 3,148.9 um2 of standard cells, and the top's 129.9 um2, 2.69% of 4,835.7 um2 (run r21). The layouts of run r30 place the same counts again, with 1.80% and 2.66% for the ``clk`` clusters. Each instance of the partition holds the same spares, since the four are one layout. A partition ECO therefore changes all four instances alike, and must be correct in each, whatever its ``part_id``.

Placement and names
~~~~~~~~~~~~~~~~~~~

- The clusters are created in the flow's hook after global placement, before the scan chains are stitched. The cells of a cluster are put in two rows centered on its site, and the detailed placement that follows legalizes them with the rest of the design.
- Once legalized, the spares are fixed in place (status FIRM). Repair after the clock tree places the design again, and in a first build without this step it spread a partition cluster over 36 um and moved one 20 um off its site.
- Instances are named ``spare_N_CELL``, where N is the cluster's index and CELL one of ``sdf0``, ``sdf1``, ``ao0``, ``ao1``, ``xor0``, ``oai0``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``buf0``, ``inv0`` to ``inv3``, ``tie_low`` and ``tie_high``. The tie nets are ``spare_N_low`` and ``spare_N_high``, since a net named like its cell stops the netlist readers.

Masks that an ECO may change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cell pins are on M1 inside the cells, and the router reaches them from M2 through V1, since neither level routes signals on M1. Each V1 via draws its landing on M1 inside the pin's own M1 shape. A tie wire is a short piece of M2, M3 and, in about half the clusters, M4, with its vias. An ECO cuts a spare's tie wire and joins the spare to nets within 20 um, which M2 (horizontal), M3 (vertical) and M4 (horizontal) reach without M5, where the partition's straps run.

.. list-table::
   :header-rows: 1

   * - Level
     - An ECO may change
     - An ECO leaves unchanged
   * - ``qap_part``
     - V1, M2, V2, M3, V3, M4
     - every base layer up to M1, V4 and M5 with the straps
   * - ``qap_tile``
     - V1, M2, V2, M3, V3, M4
     - every base layer up to M1, V4 to V8 and M5 to M9, the partitions' crossings on M6 and M7 and the grid on M8 and M9

A metal-only ECO of either level is therefore six masks, the same six at both levels. A rerouted net draws new V1 vias and so new M1 landings, but these fall inside the pins, so the M1 mask stays as it was. The rehearsal shows it: the base and the rehearsal's GDS differ on V1, M2, V2, M3, V3 and M4 alone at both levels (run r21, XOR of every layer).

A net that an ECO draws again must lie on M4 or below before the ECO too, or removing its old wire changes M5. In the routed layouts of run r30 (``scripts/eco_net_layers.py`` on each level's routed DEF), 7.1% of the partition's register D nets and 9.1% of its register output nets reach M5, and at the top 15.4% and 16.0% reach M5 to M7, against 6.4%, 8.0%, 15.8% and 15.4% in run r21. Every spare tie net lies on M4 or below except the partition's ``spare_2_low``, which reaches M5, so a fix that takes an input of cluster 2 off its tie-low changes M5 as well. A fix on such a net keeps the net's old wire and draws only the new branch to the spare's pin on M2 to M4, or adds that net's upper layers and vias to the masks that it changes. The partition's signal pins are on M4, so a fix at a partition port is drawn on the same six masks.

Effects on other checks
~~~~~~~~~~~~~~~~~~~~~~~

No check of the project is taught to skip a spare.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does with the spares
   * - equivalence, the sign-off's and the project's proofs of the routed netlists
     - Spare gates drive nothing, so they lie in no compared cone. A spare flip-flop holds its tied D and is read only by the next scan input, which the functional mode's ``scan_en`` of 0 does not select, so no output and no register of the RTL depends on it.
   * - scan shift test
     - The ``clk`` spares are on the ``clk`` chains and the ring spares on the ring chain, and they shift like every other flip-flop. Each chain is longer by the spares that the stitching put on it.
   * - floorplan and placed-design checks
     - Spares are standard cells in the rows outside the macro keep-outs. The spare flip-flops are on chains and on clocked nets.
   * - tree builder
     - The spare flip-flops are sinks of the ungated ``clk`` tree and count in the insertion delay and skew.
   * - repair
     - Spare gates, ties and tie nets are dont_touch. Spare flip-flops may be sized.
   * - power
     - The spare flip-flops' clock pins toggle in every cycle. The gates' inputs are constant.
   * - cell mix
     - Spares are RVT and no hold buffers. They add to the count of cells, so the SLVT share falls slightly.
   * - cell counts
     - Placed cell counts include the spares. The README's table reports the spares apart from the function's cells.

The spare check (``scripts/check_spares.py``) counts each level's spares by type, gives their area share and the reach in each clock domain (the largest distance from a register to its nearest complete cluster of its domain), and fails outside the bars above. It traces each register's clock pin through the tree and the clock gates to ``clk`` or ``ring_clk``, and a register that reaches neither fails the check. ``make signoff`` runs it on both routed levels, and on four bad layouts of the partition, where it must fail: one ``clk`` cluster removed, ring clusters removed until a ring register is beyond 20 um, a ring spare flip-flop clocked from ``clk``, and a cluster table without the ring clusters. CI runs the same on the placed partition.

ECO rehearsal
~~~~~~~~~~~~~

The ECO scripts are written and tried while the base is still open. The rehearsal makes three changes at each level from spares only, on a copy of the routed database of the base, and changes no function.

- A spare inverter pair is inserted in the D input net of a register that has setup slack to spare.
- A spare ``clk`` flip-flop takes its D from a register's output, as a dry run of a new state bit. Its QN still feeds only the next scan input. The spare sits on its own leaf of the ungated tree while the launching register may sit under a gate or on another branch, so the launching register is chosen from the routed clock arrivals: of the registers within 15 um whose output meets setup with 100 ps or more, the one whose clock arrives latest against the spare's at FF.
- A ring spare flip-flop takes its D from the QN of a ``ring_clk`` register in the same way, as a dry run of a new bit in a ring station. Registers are traced to ``ring_clk`` through the tree and its gates, and synchronizers are passed over, as for the ``clk`` link.
- A link that still misses hold at FF is repaired with its own cluster's inverters ``inv0`` and ``inv1``. Each link takes the first cluster whose tie net lies on M4 or below and whose flip-flop has such a register within reach, since a cluster in a channel or at the core's edge can stand more than 15 um from every register.
- Every net that changes must lie on M4 or below in the base, and only the changed nets are routed, on M2 to M4. While they are routed, every other net with wires within 10 um of their pins is held as fixed special wires and put back afterwards, so that the router redraws no neighbouring net. The routed extraction is then read back for both corners, so that the links' hold is judged on routed wires.

The plan changes 8 nets at each level: the inverter pair's four nets, and for each link the register's QN net and the spare's tie net. A link that needs a repair adds two more. Without the held nets, the router also moved an access point of the partition's spare scan-enable net, a ninth net.

The rehearsal has its own sign-off configuration at each level with the level's locked limits, goals that allow no cell to be added, removed, moved or resized and at most the plan's 8 rerouted nets, and a frozen table that holds the base layers, the placement, the clock tree, the pins and the outline to the routed layout of the base, and the layers from V4 up. M1 is left out of that table, since the table compares via records and a redrawn V1 counts there although the M1 mask stays the same. The streams of the base and the rehearsal are compared layer by layer for that. The scan shift test and flat timing with its clock check also run on the rehearsal's netlists, with the changed partition in all four places. The tile's rehearsal sign-off keeps the base partition's views, since the partition's rehearsal changes nothing at its ports. A real partition ECO brings new views of the partition, and the tile's sign-off and flat timing follow it.

Frozen status bit
-----------------

Release 1.5 added ``FROZEN`` (section Frozen anneal) to the routed top of release 1.4 by a metal-only ECO on the 1.4 spares. Two spare flip-flops and twelve spare gates of two top clusters formed the bit from registered stand-ins of the RTL's terms, and the RTL and bench changes were kept as patches. The ECO's plan, gate table and timing are in the specification at release 1.5's commit, 8dfed98. Release 2.0 writes the bit in the RTL, and its new base is built from that RTL.

The run controller judges each level with two registers, and the register bank holds the bit:

.. list-table::
   :header-rows: 1

   * - Register
     - Unit
     - Next value
     - Meaning
   * - ``level_started``
     - run controller
     - ``first_level | next_level``
     - 1 in the cycle after a level's first trial issues
   * - ``level_quiet``
     - run controller
     - ``anneal_active & (level_started | (level_quiet & ~accepted))``
     - no accept since the level's first trial
   * - ``frozen``
     - register bank
     - ``(frozen & ~clear & ~first_trial) | frozen_set``
     - ``STATUS`` bit 3

A core reset clears all three, and a ring reset does not reach them. The set term is formed in the run controller:

.. code-block:: none

   frozen_set = level_quiet & (level_started | ~anneal_active)

The cycle after a level's last trial completes is either the next level's ``level_started`` cycle, since the next level's first trial issues in the completion cycle, or the first cycle after ``anneal_active`` falls at the end of the run. In that cycle ``level_quiet`` still holds the finished level's value, and ``frozen_set`` passes it on. In the first level's ``level_started`` cycle ``level_quiet`` is 0, because ``anneal_active`` was 0 in the cycle before, so the start of a run sets nothing. An accept clears ``level_quiet`` at the end of its decision cycle, and a target stop ends a level only at the completion of an accepted trial, so it sets nothing either. ``first_trial`` is high from the cycle after an accepted START to the first trial's issue, which is why START clears the bit one cycle later than CLEAR.

.. list-table::
   :header-rows: 1

   * - Event
     - ``FROZEN``
   * - last trial of a level without an accept, decided in cycle t
     - set at the edge that ends t + 1, where ``frozen_set`` is high
   * - CLEAR served in cycle c
     - cleared at the edge that ends c, unless a set falls in c, which wins
   * - START accepted in cycle s
     - cleared at the edge that ends s + 1, where ``first_trial`` is high
   * - core reset
     - cleared
   * - ring reset
     - kept

These are the cycles of release 1.5, so a host sees the bit as it did there (section Frozen anneal, and the interface note, section Run).
