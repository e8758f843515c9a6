Cassis-QAP interface
====================

The tile is a block with two clocks and three interfaces. The tile router loads a problem and takes the results over two 64-bit valid/ready streams on ``clk``. A daisy-chained register ring on ``ring_clk`` starts runs and reads status. Scan ports serve test. ``clk`` runs at 0.8 ns (1.25 GHz) in the functional mode and ``ring_clk`` at 10 ns. This note gives what is seen at the ports and registers, with enough detail to verify the tile from it. The function behind it is in the Cassis-QAP specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 0.8 ns (1.25 GHz) in the functional mode, 10 ns in scan shift
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``load_valid``, ``load_data``
     - 1, 64
     - in
     - clk
     - load stream from the router
   * - ``load_ready``
     - 1
     - out
     - clk
     - the tile takes a load beat
   * - ``unload_valid``, ``unload_data``
     - 1, 64
     - out
     - clk
     - result stream to the router
   * - ``unload_ready``
     - 1
     - in
     - clk
     - the router takes a result beat
   * - ``ring_clk``
     - 1
     - in
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - ring_clk
     - ring words from the west neighbour
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - ring_clk
     - ring words to the east neighbour
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - static
     - both 0 in the functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - clk
     - core scan chains
   * - ``scan_ring_in``, ``scan_ring_out``
     - 1, 1
     - in, out
     - ring_clk
     - ring-clock scan chain

Both streams follow the usual valid/ready rule. A beat moves on a rising edge of ``clk`` at which valid and ready are both high. A sender keeps valid and data steady until the beat moves. The tile never waits for ``load_valid`` before raising ``load_ready``, and the router may do the same with ``unload_ready``.

Load stream
-----------

A load is exactly 1,032 beats. The first beat after a completed load, or the first beat after the tile leaves a run, begins a new load.

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 0 to 511
     - Flow matrix F, row major. Beat n carries F[n/8][8(n mod 8) + e] in bits 8e+7 to 8e, for e = 0 to 7.
   * - 512 to 1023
     - Distance matrix D, in the same order.
   * - 1024 to 1031
     - Permutation p. Beat 1024 + n carries p(8n + e), the location of facility 8n + e, in bits 8e+5 to 8e. Bits 8e+7 and 8e+6 are ignored.

Entries are unsigned 8-bit values. The tile writes zero on the diagonal of F and D whatever the stream carries. F and D should be symmetric. The tile does not check this, and with an asymmetric load it still follows the arithmetic of the specification exactly, so the results are then not the cost of the assignment.

A load completes at the second rising ``clk`` edge after its last beat moves, and the tile is in ``LOADING`` until then. A beat that moves at the first or the second edge after the last beat begins a new load, and the load before it is void. If p gives two facilities the same location, the load completes with ``PERM_ERROR`` set in ``STATUS``, and the tile enters ``IDLE``. Otherwise the tile enters ``LOADED``.

``load_ready`` is high in ``IDLE``, ``LOADING`` and ``LOADED``, and low from the edge that accepts START until the last result beat has moved. It is also low while the core is in reset.

Run
---

A run starts with an accepted START in ``LOADED`` and uses the configuration registers as they are at that edge. The tile builds H in ``BUILD``, runs trials in ``ANNEAL``, sends the results in ``UNLOAD`` and returns to ``IDLE``. Every run passes through ``ANNEAL``, a run without trials for four cycles. The function of each step is given in the Cassis-QAP specification, section Function.

A run ends only where a trial would start, which is in the cycle before the first trial would start and in the completion cycle of each trial. It ends there in one of two ways.

- By count, when ``LEVELS`` x ``STEPS`` trials are done, or at once when ``STEPS`` or ``LEVELS`` is zero.
- By target, when ``STOP_ON_TARGET`` is set in ``OPTIONS`` and ``BEST_COST`` is at or below ``TARGET_COST``, compared as signed numbers. In the cycle before the first trial would start, ``BEST_COST`` is the initial cost, and in a trial's completion cycle it is the best cost as that trial leaves it.

When a run ends by target, no trial starts and the run ends in that same cycle, exactly as a run ends after its last trial by count. The 19 result beats follow with the counts of the trials done, and the stop adds no cycle. The first result beat, ``CYCLES`` and beat 2 come exactly as in a run whose last trial by count completes in that cycle. A run whose initial cost meets the target therefore runs no trial, and its anneal cycle count is zero. The stop applies no cooling, so ``TEMPERATURE`` holds the temperature of the last trial done, and 0 after a run without trials, as after a run that ends by count.

From START until the initial cost is known, ``BEST_COST`` reads 0. That value is never compared, so no target ends a run in ``BUILD``, and a target at or above the initial cost ends the run in the cycle before its first trial would start.

``TARGET_MET`` in ``STATUS`` is set on the edge at which the last result beat moves, together with ``RUN_DONE``, in a run with ``STOP_ON_TARGET`` set whose ``BEST_COST`` is at or below ``TARGET_COST``, whether the target or the count ended the run. With ``STOP_ON_TARGET`` clear a run ends by count alone, and ``TARGET_MET`` stays clear.

From release 1.5, ``FROZEN`` in ``STATUS`` shows that a temperature level of the run completed all ``STEPS`` of its trials without an accepted trial, so that a host can start the next run hotter. No command ends a run early, and ``rst_n`` aborts it.

- Each level counts when its last trial completes, the last level of a run that ends by count too. The last trial of such a level is a reject. Let its decision be in cycle t. ``FROZEN`` is set at the edge that ends cycle t + 1, so a read of ``STATUS`` served by the register bank in cycle t + 1 returns 0 in bit 3, and one served in cycle t + 2 returns 1.
- A run without trials sets nothing, and neither does a target stop, since it ends a level at the completion of an accepted trial.
- CLEAR clears the bit at the edge that ends the cycle in which the bank serves it, and a set in that cycle wins. An accepted START clears it at the edge that ends the cycle after the START. A set never meets a START, since START is accepted only in ``LOADED``, and a START served in the cycle of a set is refused.
- A core reset clears it, and a ring reset keeps it.

Unload stream
-------------

At the end of a run the tile sends 19 result beats and then returns to ``IDLE``. In every run the tile raises ``unload_valid`` at the edge that ends the cycle in which the run ends, which is 8,356 ``clk`` cycles plus the anneal cycle count after the edge that accepts START. The problem must be loaded again before the next START.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits 63 to 32
     - Bits 31 to 0
   * - 0
     - best cost
     - final cost
   * - 1
     - accepted trials
     - trials
   * - 2
     - initial cost
     - anneal cycles
   * - 3 to 10
     - final permutation, 8 locations a beat, as in the load (bits 8e+7 and 8e+6 zero)
     -
   * - 11 to 18
     - best permutation, in the same form
     -

Costs are 32-bit two's complement. The anneal cycle count is the number of ``clk`` cycles from the start of the first trial to the completion of the last one, as the specification defines them. It is zero for a run without trials.

Register ring
-------------

The ring is a chain of five stations on ``ring_clk``. Words enter at the west pin, pass ``u_part0`` (station 0), ``u_part1`` (station 1), the top (station 4), ``u_part2`` (station 2) and ``u_part3`` (station 3), and leave at the east pin.

Packets
~~~~~~~

A packet is exactly three consecutive valid words followed by at least one cycle with valid low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15 to 13
     - station (0 to 3 partitions, 4 top, 5 to 7 no station)
   * - 0
     - 12
     - write (1) or read (0)
   * - 0
     - 11 to 10
     - status
   * - 0
     - 9 to 8
     - zero
   * - 0
     - 7 to 0
     - register address
   * - 1
     - 15 to 0
     - data bits 15 to 0
   * - 2
     - 15 to 0
     - data bits 31 to 16

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
   * - 0
     - REQUEST
     - sent by the host, not served yet
   * - 1
     - DONE
     - served; a read carries the register value
   * - 2
     - NOT_TAKEN
     - the station could not take it (see below)
   * - 3
     - REFUSED
     - the register refused it: unknown address, write to a read-only register, or a write that the tile's state forbids

The host sends a packet with status REQUEST and reads it back at the east end. A station serves a well-formed packet that names it and still has status REQUEST. Every other word passes unchanged. A run of valid words that is not three long is not served by any station and passes unchanged.

Header bits 9 and 8 are ignored and pass unchanged, and so do words 1 and 2 of a write and of a packet answered NOT_TAKEN. Every station delays every word by exactly 12 ``ring_clk`` cycles, so the tile's ring latency is 60 cycles from ``ring_in`` to ``ring_out``, and the valid pattern is kept.

A station answers NOT_TAKEN, and has no effect, when a previous access of that station is still in flight or its core side is in reset. It also answers NOT_TAKEN when an access has not completed by the time the header leaves. This cannot happen with ``clk`` at its functional rate. If ``clk`` is slow or stopped, the station stays busy until the access completes, and a write can then still take effect. A station is busy from the start of an access until its header leaves, so two packets for the same station must be at least 8 ``ring_clk`` cycles apart from header to header. A closer one gets NOT_TAKEN, and the host sends it again. A refused read carries in words 1 and 2 whatever the register bank answered, and the host ignores it.

Top registers (station 4)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x51500804
     - 0x5150 in bits 31 to 16, ``LANES`` in bits 15 to 8, the station number in bits 7 to 0
   * - 0x01
     - ``CTRL``
     - WO, reads 0
     -
     - bit 0 START, bit 1 CLEAR (clears the sticky bits of ``STATUS``)
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bits 2 to 0 state, bit 3 ``FROZEN``, bit 4 ``PERM_ERROR``, bit 5 ``START_REFUSED``, bit 6 ``RUN_DONE``, bit 7 ``TARGET_MET``
   * - 0x03
     - ``T0``
     - RW
     - 0x00001000
     - starting temperature, unsigned with 8 fraction bits
   * - 0x04
     - ``ALPHA``
     - RW
     - 0x0000F000
     - cooling factor in bits 15 to 0, as a fraction of 65,536
   * - 0x05
     - ``STEPS``
     - RW
     - 32
     - trials at each temperature, bits 15 to 0
   * - 0x06
     - ``LEVELS``
     - RW
     - 8
     - temperatures in a run, bits 15 to 0
   * - 0x07
     - ``SEED_PICK``
     - RW
     - 1
     - seed of the facility picker
   * - 0x08
     - ``SEED_NOISE``
     - RW
     - 2
     - seed of the noise generator
   * - 0x09
     - ``COST``
     - RO
     - 0
     - current cost
   * - 0x0A
     - ``BEST_COST``
     - RO
     - 0
     - best cost so far
   * - 0x0B
     - ``TRIALS``
     - RO
     - 0
     - trials completed in this run
   * - 0x0C
     - ``ACCEPTS``
     - RO
     - 0
     - accepted trials in this run
   * - 0x0D
     - ``TEMPERATURE``
     - RO
     - 0
     - current temperature
   * - 0x0E
     - ``CYCLES``
     - RO
     - 0
     - anneal cycles of this run
   * - 0x11
     - ``TARGET_COST``
     - RW
     - 0
     - target cost, 32-bit two's complement
   * - 0x12
     - ``OPTIONS``
     - RW
     - 0
     - bit 0 ``STOP_ON_TARGET``

States in ``STATUS``: 0 ``IDLE``, 1 ``LOADING``, 2 ``LOADED``, 3 ``BUILD``, 4 ``ANNEAL``, 5 ``UNLOAD``.

The bits of a register above its stated width read as zero and are ignored on a write. ``COST``, ``BEST_COST``, ``TRIALS``, ``ACCEPTS``, ``TEMPERATURE`` and ``CYCLES`` are cleared when a run starts. ``RUN_DONE`` is set when the last result beat moves and cleared by START or CLEAR. ``TARGET_MET`` is set with it in a run that met its target (section Run), and START and CLEAR clear it in the same way, so that a CLEAR in the cycle of the last beat leaves both set. ``FROZEN`` is set when a temperature level completes without an accepted trial (section Run), and START and CLEAR clear it, START one cycle later than the other bits. ``PERM_ERROR`` is set by a completed load with a repeated location and cleared by the first beat of the next load or by CLEAR. A set of ``PERM_ERROR`` in the cycle of a CLEAR wins. ``START_REFUSED`` is set by a refused START and cleared by CLEAR. Addresses 0x0F, 0x10 and 0x13 to 0xFF are unknown.

``T0`` to ``SEED_NOISE``, ``TARGET_COST`` and ``OPTIONS`` hold the run's configuration. A write of any of them is refused in ``BUILD``, ``ANNEAL`` and ``UNLOAD``, and a refused write never takes effect later, so a run uses the values held at its START.

``ID`` is the same in every release. A read of ``OPTIONS`` is DONE from release 1.2 on and REFUSED in releases 1.0 and 1.1, so a host arms the stop only where that read is DONE. Bit 3 of ``STATUS`` reads 0 in every release before 1.5, so a host tells release 1.5 by a probe run that must freeze: ``F`` and ``D`` all zero, ``T0`` = 0, ``STEPS`` = 1, ``LEVELS`` = 1 and ``OPTIONS`` = 0, since a stop armed from an earlier run would end the probe at its initial cost of 0 before any trial. Every change of that run is zero, and a zero change is never accepted at T = 0, so its one level has no accept, and ``FROZEN`` reads 1 after the run from release 1.5 on and 0 before it. Release 2.0 has the bit with the same cycles.

Partition registers (stations 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x515008PP
     - as at the top, PP is the partition number
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - free for ring tests
   * - 0x02
     - ``SWEEPS``
     - RO
     - 0
     - sweeps completed since the core reset, build sweeps included
   * - 0x03
     - ``TRIALS``
     - RO
     - 0
     - TRIAL commands received since the core reset

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START in ``LOADED``
     - accepted; the run starts, ``load_ready`` falls at that edge
   * - START in any other state, or in the same cycle as a moving load beat
     - REFUSED, ``START_REFUSED`` set, no other effect
   * - START and CLEAR in one write
     - CLEAR acts first, then START is judged
   * - write of ``T0`` to ``SEED_NOISE``, ``TARGET_COST`` or ``OPTIONS`` in ``BUILD``, ``ANNEAL`` or ``UNLOAD``
     - REFUSED, no effect, also after the run ends; the run uses the values held at START
   * - write of a read-only register or an unknown address
     - REFUSED, no effect
   * - read of any register at any time
     - DONE with the current value
   * - load beat in ``LOADED`` or after a ``PERM_ERROR``
     - begins a new load; the previous one is void
   * - ``unload_ready`` low
     - the tile holds the beat; the run waits in ``UNLOAD``
   * - ``STEPS`` or ``LEVELS`` zero
     - the run builds H, does no trial, and unloads the initial results
   * - ``STOP_ON_TARGET`` set and ``TARGET_COST`` at or above the initial cost
     - the run builds H, does no trial, and unloads the initial results with ``TARGET_MET``
   * - the stop and the last trial by count in one completion cycle
     - the run ends once; ``TARGET_MET`` follows the best cost
   * - CLEAR in the cycle in which the last result beat moves
     - ``RUN_DONE`` and ``TARGET_MET`` are set
   * - CLEAR while the tile waits in ``UNLOAD``
     - clears only what is already set; ``RUN_DONE`` and ``TARGET_MET`` are set later, at the last beat
   * - CLEAR served in the cycle in which ``FROZEN`` is set
     - ``FROZEN`` is set
   * - START served in the cycle in which ``FROZEN`` is set
     - REFUSED, as in ``ANNEAL`` and ``UNLOAD``; ``FROZEN`` and ``START_REFUSED`` are set
   * - ``rst_n`` in a run with a frozen level
     - ``FROZEN`` takes its reset value, 0
   * - ``ring_rst_n`` alone after a frozen level
     - ``FROZEN`` is kept
   * - ``rst_n`` in a run with the stop armed
     - the run is aborted; ``TARGET_COST``, ``OPTIONS`` and ``TARGET_MET`` take their reset values
   * - ``ring_rst_n`` alone in a run with the stop armed
     - the run goes on and stops as armed; register contents are kept

Resets
------

Each reset is asserted asynchronously and taken inside each level through a two-stage synchronizer, so its assertion and its release are both synchronous. Every register of a domain within one level enters and leaves reset on the same edge. The top and the partitions synchronize apart and may enter or leave reset one edge apart, which no port shows, since the top sends no command to the partitions until a START. No port changes between clock edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``ring_clk`` cycles
     - Aborts a load, run or unload and voids a partial load or unload, which restart from their first beat. The tile returns to ``IDLE`` and every register takes its reset value. The ring keeps passing words, and packets for any station get NOT_TAKEN while its core side is in reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 16 ``clk`` cycles
     - Clears the ring's words in flight and every station's access in progress. The core keeps running, and register contents are kept. A write still in flight is either done whole or not at all.

Both together act as both alone. With the lengths above, every synchronizer, pipeline and handshake that a reset must clear is cleared, including an access that is halfway across the clock boundary.

When ``rst_n`` falls, ``load_ready`` and ``unload_valid`` go low at the second rising ``clk`` edge after the fall, or at the third if the reset synchronizer resolves late, and stay low through the reset. The stream logic behind them takes its reset one edge later, so no beat moves at an edge at which that logic takes its reset. A beat can still move at the first two edges after the fall, or the first three, and the reset then voids it with the partial load or unload.

A register access that a reset meets is done whole or not at all. A read whose station's core side enters reset after the register bank has served it returns DONE with the word that the bank gave, or NOT_TAKEN. A write met by ``ring_rst_n`` reaches the register bank with exactly its address and data, or not at all.

After release:

- ``load_ready`` is high from the fourth rising ``clk`` edge after ``rst_n`` rises, unless a state holds it low. A beat offered earlier waits.
- ``unload_valid`` is low until a run ends.
- A station forwards the word sampled at the third rising ``ring_clk`` edge after ``ring_rst_n`` rises, or at the fourth if its reset synchronizer resolves late, and every word after it. It serves no packet until it has seen ``ring_in_valid`` low for one cycle, so a reset released in the middle of a packet cannot make a data word look like a header. The first packet served is the first well-formed one whose header follows that cycle. Only the first station can see a packet that the reset cut, since every station's words in flight are cleared together. A whole packet that the first station passes unserved, because its header came before any idle cycle, may still be served by a later station, which sees the idle cycles of the first station's cleared line before it.
- A packet for a station whose core side has just left reset is served once the core's release has crossed to the ring side, within 3 ``ring_clk`` cycles.

Scan
----

The functional mode holds ``scan_en`` and ``test_mode`` at 0. The scan shift mode holds both at 1, and ``clk`` runs at 10 ns. In test mode both reset synchronizers hold their resets released, so that scan controls every flip-flop. Each ``clk`` chain n (0 to 7) runs from ``scan_in[n]`` through a top segment and then through chain n mod 2 of partition n/2 to ``scan_out[n]``. The ring chain runs from ``scan_ring_in`` through the top's ``ring_clk`` flip-flops and then the four partitions to ``scan_ring_out``. ASAP7's scan flip-flops have only an inverted output, so a chain may invert the data.
