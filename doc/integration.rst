Cassis-QAP integration notes
============================

These notes give what chip integration needs to place and connect the tile. Figures come from run r10 on commit 5c3c732, except those of power, IR drop and clocks, which come from run r12 on commit 14a6b62 (release 1.1). The outline, places, pins and grid are the same in both runs and are read from the release layouts, the routed layouts of both levels and the routed abstract of the partition. Timing figures come from flat timing and the flow's final reports of the same run, as each table says. Lengths are in um, counted from the lower-left corner of each level's die, and pin positions are pin centers. The ports, registers and protocols themselves are defined in the Cassis-QAP interface note.

Release 1.2
-----------

Release 1.2 changes the top's function by an ECO on the routed top of release 1.1 (run r13). For chip integration:

- The top station (4) has two new registers, ``TARGET_COST`` at 0x11 and ``OPTIONS`` at 0x12, and ``STATUS`` bit 7 ``TARGET_MET``. ``ID`` is unchanged, so software tells the releases apart by a read of ``OPTIONS``, which is DONE from 1.2 on and REFUSED before. The register map and the stop are in the interface note of release 1.2, which is the checkout's own interface note from the fold of the change into the RTL on, and at tag ``v1.2`` is written by ``make eco-source`` to ``build/eco/source/doc/``.
- Outline, pins, pin order, the grid and the partition are those of 1.1. The sign-off's frozen check compares them with the routed top of 1.1, and the tile's LEF in the two packages is the same file.
- The tile's timing views differ a little on the unload ports, whose paths the change touched: ``unload_valid``'s clock-to-output is up to 23 ps later at SS, and ``unload_ready``'s hold arc grows by up to 26 ps at SS, since the last beat's move now also sets ``TARGET_MET``. The port budgets hold (budget table of r13): the unload outputs keep 210.0 ps of setup at SS and 59.4 ps of hold at FF, and ``unload_ready`` has 98.7 ps and 16.6 ps, against 98.9 ps and 31.9 ps in 1.1.
- Scan chain 2 holds the 35 new flip-flops, so it grows from 3,340 to 3,375 and now inverts its data. The other chains are those of 1.1 (section Scan).
- The hand-off package of the ECO's tile comes from ``make handoff TILE_VARIANT=target`` at tag ``v1.2`` and is listed in ``doc/handoff_manifest_target.txt`` there.

The tables below give release 1.1. Where release 1.2 differs, the text says so.

These notes describe the released design. The 1.25 GHz grade of release 1.3 is in work on the checkout's main line and is not released: its ``clk`` runs at 0.8 ns and its partition port budgets differ (specification, section Port budgets). Its outline, pins, pin order and partition places are those of release 1.2.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Grid
   * - ``qap_tile``
     - 496.8 x 99.36
     - 2.16, 2.16 to 494.64, 97.2
     - 1,150 sites of 0.432 across, 46 steps of 2.16 up
   * - ``qap_part``
     - 70.416 x 95.04
     - 0.54, 0.54 to 69.876, 94.5
     - 163 sites of 0.432 across, 44 steps of 2.16 up

We place the tile in R0, MX, MY or R180 only. ASAP7 has all gates in one direction, so a turned block cannot be made (Design review, finding S5). The floorplan of the Cassis-QAP specification puts the router to the north of the tile and the next tile to the south.

Places in the tile
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Lower-left corner
     - Orientation
     - Pin edge
   * - ``u_part0``
     - ``qap_part``
     - 2.16, 2.16
     - R0
     - east, x = 72.576
   * - ``u_part1``
     - ``qap_part``
     - 82.576, 2.16
     - R0
     - east, x = 152.992
   * - ``u_part2``
     - ``qap_part``
     - 343.808, 2.16
     - MY
     - west, x = 343.808
   * - ``u_part3``
     - ``qap_part``
     - 424.224, 2.16
     - MY
     - west, x = 424.224
   * - ``u_top.u_flow0.u_macro``
     - ``fakeram7_64x256``
     - 162.992, 50.4
     - MY
     - east
   * - ``u_top.u_flow1.u_macro``
     - ``fakeram7_64x256``
     - 162.992, 2.16
     - MY
     - east
   * - ``u_top.u_dist0.u_macro``
     - ``fakeram7_64x256``
     - 300.558, 50.4
     - R0
     - west
   * - ``u_top.u_dist1.u_macro``
     - ``fakeram7_64x256``
     - 300.558, 2.16
     - R0
     - west

Every partition fills the core height. The channels between ``u_part0`` and ``u_part1``, between ``u_part1`` and the flow SRAMs, between the distance SRAMs and ``u_part2``, and between ``u_part2`` and ``u_part3`` are 10 um wide. The top logic lies between the SRAM columns, from x = 196.242 to 300.558. Partitions and SRAMs keep a 1.08 um halo.

Inside a partition the four register files (8.36 x 33.6) stand in two columns at x = 0.54 (MY) and x = 26.9 (R0), each with one macro at y = 0.576 and one at y = 60.672.

Pin map
-------

Tile pins
~~~~~~~~~

The signal pins lie on the north, west and east edges. None lies on the south edge. North pins are M5 shapes of 0.024 x 0.084 at a pitch of 0.576 along x. West and east pins are M6 shapes of 0.070 x 0.032 at a pitch of 0.576 along y. Bit 0 of each bus is at its west or south end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Dir
     - Layer
     - Position
   * - north
     - ``scan_in[3:0]``
     - in
     - M5
     - x = 205.212 to 206.940
   * - north
     - ``scan_out[3:0]``
     - out
     - M5
     - x = 207.516 to 209.244
   * - north
     - ``rst_n``
     - in
     - M5
     - x = 209.820
   * - north
     - ``load_valid``
     - in
     - M5
     - x = 210.396
   * - north
     - ``load_ready``
     - out
     - M5
     - x = 210.972
   * - north
     - ``load_data[63:0]``
     - in
     - M5
     - x = 211.548 to 247.836
   * - north
     - ``clk``
     - in
     - M5
     - x = 248.412
   * - north
     - ``unload_valid``
     - out
     - M5
     - x = 248.988
   * - north
     - ``unload_ready``
     - in
     - M5
     - x = 249.564
   * - north
     - ``unload_data[63:0]``
     - out
     - M5
     - x = 250.140 to 286.428
   * - north
     - ``scan_en``
     - in
     - M5
     - x = 287.004
   * - north
     - ``test_mode``
     - in
     - M5
     - x = 287.580
   * - north
     - ``scan_in[7:4]``
     - in
     - M5
     - x = 288.156 to 289.884
   * - north
     - ``scan_out[7:4]``
     - out
     - M5
     - x = 290.460 to 292.188
   * - west
     - ``ring_clk``
     - in
     - M6
     - y = 43.920
   * - west
     - ``ring_rst_n``
     - in
     - M6
     - y = 44.496
   * - west
     - ``scan_ring_in``
     - in
     - M6
     - y = 45.072
   * - west
     - ``ring_in_valid``
     - in
     - M6
     - y = 45.648
   * - west
     - ``ring_in_data[15:0]``
     - in
     - M6
     - y = 46.224 to 54.864
   * - east
     - ``scan_ring_out``
     - out
     - M6
     - y = 44.496
   * - east
     - ``ring_out_valid``
     - out
     - M6
     - y = 45.072
   * - east
     - ``ring_out_data[15:0]``
     - out
     - M6
     - y = 45.648 to 54.288

Partition pins
~~~~~~~~~~~~~~

Every partition pin is an M4 shape of 0.084 x 0.024 on the partition's east edge, which faces the tile center after placement (east in ``u_part0`` and ``u_part1``, west in the mirrored ``u_part2`` and ``u_part3``). Positions are y in the partition, so y in the tile is 2.16 higher. The pitch alternates between 0.288 and 0.336 on the M4 tracks. Bit 0 of each bus is at its north end.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Position
   * - ``ring_clk``
     - in
     - y = 92.748
   * - ``ring_rst_n``
     - in
     - y = 92.412
   * - ``scan_ring_in``, ``scan_ring_out``
     - in, out
     - y = 92.076, 91.788
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - y = 91.452, then 91.164 to 86.460
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - y = 86.124, then 85.836 to 81.132
   * - ``rst_n``
     - in
     - y = 80.796
   * - ``part_id[1:0]``
     - in
     - y = 80.460 to 80.172, tied in the tile
   * - ``scan_en``, ``test_mode``
     - in
     - y = 79.836, 79.548
   * - ``scan_in[1:0]``
     - in
     - y = 79.212 to 78.924
   * - ``scan_out[1:0]``
     - out
     - y = 78.588 to 78.300
   * - ``bcast_valid``, ``bcast_data[95:0]``
     - in
     - y = 77.964, then 77.676 to 47.820
   * - ``clk``
     - in
     - y = 47.532, the middle of the edge
   * - ``ret_valid``, ``ret_data[63:0]``
     - out
     - y = 47.196, then 46.908 to 27.132

Supplies
--------

Supply pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Pin
     - Layer
     - Shapes
     - Positions
   * - ``qap_tile``
     - ``VDD``
     - M9
     - 45 full-height straps, 1.6 wide
     - x = 9.08 + 10.8 n, to 484.28
   * - ``qap_tile``
     - ``VSS``
     - M9
     - 46 full-height straps, 1.6 wide
     - x = 6.48 + 10.8 n, to 492.48
   * - ``qap_tile``
     - ``VDD``
     - M8
     - ends of 9 straps, 1.6 wide, at the west and east edges
     - y = 9.08 + 10.8 n, to 95.48
   * - ``qap_tile``
     - ``VSS``
     - M8
     - ends of 9 straps, 1.6 wide, at the west and east edges
     - y = 6.48 + 10.8 n, to 92.88
   * - ``qap_part``
     - ``VDD``
     - M5
     - 16 full-height straps, 0.12 wide
     - x = 1.812 + 4.32 n, to 66.612
   * - ``qap_part``
     - ``VSS``
     - M5
     - 16 full-height straps, 0.12 wide
     - x = 1.62 + 4.32 n, to 66.42

The chip meets the tile on its M9 straps. They reach the north and south edges, so a chip grid on M9 at the same positions continues them into the tiles above and below. The M8 straps end at the west and east edges.

Tile grid
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - First VSS, first VDD
     - Over the partitions
   * - M1, M2
     - rails under the rows
     - 0.018
     - 0.54
     -
     - no
   * - M5
     - vertical
     - 0.12
     - 4.32, and 2.16 over the SRAMs
     -
     - no, the partitions' own straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - y = 4.32, 4.704
     - yes, over the whole width
   * - M7
     - vertical
     - 0.544
     - 5.4
     - x = 4.32, 4.992
     - yes
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - y = 6.48, 9.08
     - yes
   * - M9
     - vertical
     - 1.6
     - 10.8
     - x = 6.48, 9.08
     - yes

A partition takes its supply only through the tile's M6 straps, which cross its M5 strap pins with a via array at every crossing, 576 for each partition. The top's straps above M5 were set to this pitch to keep the partitions' drop within budget, so a parent that places the partition elsewhere needs M6 straps at this pitch or closer over its M5 pins.

Static IR drop in r12 is 0.27% in the partition and 0.99% in the top, against 1.0% and 2.0%. The specification holds the drop within 3% per rail across both levels (section Power and IR drop), so the drop of the chip grid above the M9 pins comes on top of it. The tile draws 124.6 mW on the workload at TT (r12, four partitions included), with each memory port clocked only in the cycles that use it. Power and IR drop are estimates, since the macros have typical views only and a stated power.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top may route over a partition on M6 and M7. In r10, 425 of the top's nets run over a partition, all on M6 and M7.
- The top must not route over a partition on M1 to M5. The routed abstract blocks M1 to M5 over the whole outline, since the partition routes on M2 to M5. The top's M4 wires reach the partition's pins at the pin edge only.
- The top must not cut or narrow the M6 straps over a partition, which carry all of its supply, and places no cell inside the 1.08 um halo.
- M8 and M9 carry the grid only. The tile routes its signals up to M7.

One extraction of the assembled tile moved no timing verdict and no worst slack against the joined extractions of the two levels in r12, and no slack among the worst 100 setup endpoints by more than 1.3 ps (run record r12, section Coupling; r10 gave 1.9 ps).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Driver in the constraints
     - Pin load
     - Transition at the pin, SS and FF
   * - ``clk``
     - 1.0 ns in the functional mode, 10 ns in scan shift
     - ``BUFx2_ASAP7_75t_R``
     - 1.4 to 1.6 fF
     - 16.5 ps and 8.2 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``BUFx2_ASAP7_75t_R``
     - 7.8 to 7.9 fF
     - 64.0 ps and 28.1 ps

The constraints put a ``BUFx2_ASAP7_75t_R`` driver on every input, the clocks included, and 5 fF on every output. They set no input transition and no source latency, so the transitions above are what that driver gives into the built pin loads (flat timing of r10). The chip drives each clock pin at least as hard. The ``ring_clk`` edge is slower because its wire runs over ``u_part0`` to the first buffer of its tree, which stands in the channel at x = 73.8. Clock uncertainty is 30 ps for setup and 10 ps for hold.

The table gives the insertion delays as built, counted from the input of the modelled driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS, flat timing
     - FF, flat timing
   * - ``clk``
     - 26,776 pins, all 20 memories among them
     - 298.1 to 329.4 ps, mean 313.5 ps, skew 31.4 ps
     - 172.6 to 196.5 ps, skew 23.9 ps
   * - ``ring_clk``
     - 1,475 pins
     - 361.4 to 375.6 ps, mean 368.7 ps, skew 14.2 ps
     - 209.2 to 222.4 ps, skew 13.2 ps

The top drives each partition's clock pins early by the partition's own insertion. At SS the partitions' ``clk`` pins see the edge at 119.1 to 126.7 ps and their own trees add 178.9 to 195.5 ps, against a budget of 200 ps within 25 ps. Their ``ring_clk`` pins see it at 225.1 to 236.0 ps and their trees add 136.3 to 140.2 ps, against 150 ps within 25 ps. Every memory clock pin, behind its own gate, arrives inside its level's flip-flop spread.

Port budgets
~~~~~~~~~~~~

Tile port delays count from the mean clock arrival at the registers, near 310 ps after the ``clk`` pin at SS as built. A chip that times the ports from the clock pin adds this arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the tile, each way
   * - ``load_*``, ``unload_*``
     - clk
     - 450 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - clk
     - 450 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 5.0 ns
   * - ``scan_ring_in``, ``scan_ring_out``
     - ring_clk
     - 5.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, see Resets
   * - ``scan_en``, ``test_mode``
     - none
     - static in each mode

Resets
------

Both resets are active low and may be asserted and released at any time. Each level takes each reset through its own two-stage synchronizer, so both edges act synchronously inside, and the top and the partitions may act one clock edge apart. In test mode the synchronizers hold both resets released. The first cycles after release, such as ``load_ready`` from the fourth ``clk`` edge after ``rst_n`` rises and the first ring word that a station serves, are given in the Cassis-QAP interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
     - Bound from the pin to every synchronizer
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``ring_clk`` cycles
     - core back to ``IDLE``, every register to its reset value, ring keeps passing words
     - 1,000 ps, no hold check
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 16 ``clk`` cycles
     - ring words in flight and accesses in progress cleared, register contents kept
     - 5,000 ps, no hold check

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Path
     - Flip-flops
     - Data at the output
   * - 0 to 7
     - ``scan_in[n]`` to ``scan_out[n]``
     - clk
     - 748 in the top, then chain n mod 2 of the partition n/2 with 2,592
     - 3,340 each
     - true
   * - ring
     - ``scan_ring_in`` to ``scan_ring_out``
     - ring_clk
     - 295 in the top, then ``u_part0`` to ``u_part3`` with 295 each
     - 1,475
     - inverted

All 28,195 scan flip-flops of the tile are on these nine chains. The lengths and inversions were measured by shifting through every chain of the release netlist in r10, with no mismatch. In release 1.2 chain 2 holds 783 flip-flops in the top and 3,375 in all, and its data at the output is inverted, so that the tile has 28,230 scan flip-flops. The scan shift simulation of r13 measured that on the ECO's netlist, with no mismatch on any chain. ASAP7's scan flip-flops have only an inverted output, so a chain inverts when it holds an odd number of them.

We set up the shift mode as follows.

- Hold ``scan_en`` and ``test_mode`` at 1 for the whole shift, and both at 0 in the functional mode. Both are static in each mode and are not timed as signals.
- Run ``clk`` at 10 ns and ``ring_clk`` at 10 ns. The core chains shift on ``clk`` and the ring chain on ``ring_clk``.
- ``scan_en`` is the test enable of the registers' clock gates, so every gated register branch clocks while it is 1. The 20 memory gates have their test enable tied low and clock a port only when its enable is high, so the memories' contents are not defined after shift.
- ``test_mode`` holds both reset synchronizers released, so the reset pins have no effect during the shift.

Register ring
-------------

The ring enters at ``ring_in`` on the west edge and leaves at ``ring_out`` on the east edge, so that tiles chain west to east. ``part_id`` is tied in the tile, which fixes the station numbers.

.. list-table::
   :header-rows: 1

   * - Order from ``ring_in``
     - Instance
     - Station
   * - 1
     - ``u_part0``
     - 0
   * - 2
     - ``u_part1``
     - 1
   * - 3
     - top
     - 4
   * - 4
     - ``u_part2``
     - 2
   * - 5
     - ``u_part3``
     - 3

A packet is three consecutive valid words followed by at least one cycle with valid low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 15 to 13
     - station, 5 to 7 name no station
   * - 0
     - 12
     - write (1) or read (0)
   * - 0
     - 11 to 10
     - status, 0 REQUEST, 1 DONE, 2 NOT_TAKEN, 3 REFUSED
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

The host sends a packet with status REQUEST and reads it back at the east end. Every station delays every word by 12 ``ring_clk`` cycles, so a word crosses the tile in 60 cycles. Two packets for one station must be at least 8 cycles apart from header to header, and a closer one comes back NOT_TAKEN. The register maps are in the Cassis-QAP interface note, sections Top registers (station 4) and Partition registers (stations 0 to 3).

Streams
-------

The router loads a problem and takes the results over two 64-bit valid/ready streams on ``clk``, under the usual rule that a beat moves on an edge at which valid and ready are both high. A load is 1,032 beats (F, D and the permutation) and a result is 19 beats. ``load_ready`` is low from an accepted START until the last result beat has moved, and while the core is in reset. The tile raises ``load_ready`` without waiting for ``load_valid``, and the router may do the same with ``unload_ready``. Beat formats and the outcome of requests that meet are in the Cassis-QAP interface note, sections Load stream, Unload stream and Requests that meet.

Open items
----------

- Macro timing, power and IR drop rest on typical-only macro views and the stated macro power, so those figures are estimates.
- The ECO of release 1.2 leaves 63 gates of 1.1 in place, unloaded, since its rule is that no start cell is moved or removed. Its worst hold path is new, ``unload_ready`` into ``TARGET_MET``, at +9.9 ps at FF in flat timing.
- The slowest paths of both levels are 32-bit sums that synthesis built as ripple carry chains. Setup repair to a 40 ps margin covers them, and they were not rebuilt.
- The clock arrivals land near 320 ps rather than the planned 450 ps, inside both limits. Port budgets count from the mean arrival, so the chip's view of them moves with the tree.
- Flat timing in sign-off joins the two levels' extractions at the partition pins. One extraction of the assembled tile agreed within 1.3 ps among the worst 100 setup endpoints in r12, but it is a separate run and not part of sign-off.
- Two mutants survive in the tile (a register-file read enable and ``next_owner`` in ``u_part3``, both stuck at 1). The note Surviving mutants argues why no tile port can show either of them.
- At a release only the design's own bench counts, so the partition's mutant 96 stays a survivor there (95% of control mutants caught, against at least 70%), since its port bench counts only as an extra bench. Both levels pass the release bars.
- Only the shift mode is timed. A capture mode (``test_mode`` 1, ``scan_en`` 0) has no constraints, and no fault figure was taken, since the fault check does not apply to either level in r10.
- The router's buffering against crosstalk is off at both levels. No limit asks for it and the sign-off does not judge crosstalk, so glitch noise on the tile's nets is not analysed.
- The memories' contents are not defined after scan shift, since their gates clock them on the enables that the chains shift through.
- Chip wires over the tile on M8 and M9 between the grid straps were not analyzed, since both levels were built and timed with nothing above the tile's own grid.
