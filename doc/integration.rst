Cassis-QAP integration notes
============================

These notes give what chip integration needs to place and connect the tile as the main line builds it, which runs ``clk`` at 0.8 ns (1.25 GHz). Its layouts are those of run r30, which built both levels from an empty build folder in a fresh clone of commit 44370e8 and signed both off. They keep the outline, pins, partition and macro places, supply grid and flow of release 2.0, and mend three faults of release 2.0 (section Changes from release 2.0). Flat timing across both levels, the clock arrivals, the sign-off figures of each level, the spare check and the chain lengths come from r30, and the budget, clock-latency and spare-cell tables from r30's package. Each table or paragraph names its source. Lengths are in um, counted from the lower-left corner of each level's die, and pin positions are pin centers. The ports, registers and protocols themselves are defined in the Cassis-QAP interface note.

The integration notes of earlier releases stay at their commits: release 1.0 at 72cfb85 (tag v1.0), 1.1 at 14a6b62 (v1.1), 1.2 at b9be891 (v1.2), 1.3 at 240d264 (v1.3), 1.4 at a1e9524 (v1.4), 1.5 at 8dfed98 (v1.5) and 2.0 at 4f761cd (v2.0).

Changes from release 2.0
------------------------

- Every mask of both levels is new. The RTL of both levels changed, so both were synthesized, placed and routed again, and every view in the hand-off package differs from release 2.0's. The outline, the pins, the partition and macro places, the supply grid and the flow are those of release 2.0, and the tile takes the same place in the chip.
- A register access that a reset meets is done whole or not at all (interface note, section Resets). The ring station of every partition and of the top no longer clears its held write flag, address and write data on a ring reset, nor its held answer on a core reset. In release 2.0 a read met by a core reset could come back DONE with zero, and a write met by a ring reset could reach the register bank with cleared bits.
- ``load_ready`` and ``unload_valid`` fall with the top's synchronized core reset, one ``clk`` edge before the stream logic takes it, so no beat moves at the edge at which that logic takes its reset. At the ports they fall one cycle earlier than in release 2.0, and are low from the second rising ``clk`` edge after ``rst_n`` falls, or the third if the synchronizer resolves late. Release timing is unchanged, with ``load_ready`` high from the fourth edge after ``rst_n`` rises. Both ports now pass one gate after their registers (section Port budgets). The budget table gives +103.5 ps of setup at SS for ``load_ready`` against +117.3 ps, and +90.3 ps for ``unload_valid`` and ``unload_data`` against +99.1 ps.
- The package's constraint files stand alone. ``qap_part_func.sdc``, ``qap_part_shift.sdc``, ``qap_tile_func.sdc`` and ``qap_tile_shift.sdc`` hold only SDC, with the reference pin of every port delay written out by name, and any timer reads them without the sign-off installation (section Port budgets). The package no longer holds the project's ``qap_part.sdc`` and ``qap_tile.sdc``.
- The ``clk`` skew across both levels is 70.7 ps in flat timing at SS against 85.0 ps, which leaves 29.3 ps to chip integration in place of 15.0 ps. The flow SRAMs climbed two tree levels and the distance SRAMs three, against two to four, and none took a pad buffer, against one. ``u_top.u_dist0.u_macro`` is now the earliest sink, 59.2 ps ahead of the top's mean, and the latest is the top's spare flip-flop ``spare_28_sdf0`` at 335.7 ps, against ``spare_40_sdf1`` at 364.0 ps. No register file clock pin arrives after its partition's latest flip-flop.
- The ``ring_clk`` skew is 12.4 ps against 21.3 ps. The partition's own sign-off puts its ``clk`` insertion at 195.2 ps against 198.1 ps and its ``ring_clk`` insertion at 164.2 ps against 164.0 ps. The ``clk`` transition at the tile's pin is 14.4 to 16.4 ps at SS and 7.4 to 8.2 ps at FF, against 14.3 to 16.3 ps and 7.3 to 8.1 ps.
- Setup at SS in flat timing is +16.9 ps against +34.0 ps. Its worst path now lies inside the partition, whose own sign-off finds +16.9 ps against +46.0 ps, and the worst inside the top is +20.4 ps. Hold at FF is +10.2 ps against +10.4 ps, and the ``rst_n`` bound is met with 498.3 ps against 485.3 ps (section Flat timing). Flat timing reaches the ``scan_out`` pins with 90.7 ps of setup or more against 98.6 ps.
- The port budgets' results move by up to 27.5 ps, except in five places. On the partition side, setup on ``scan_in`` loses 35.6 ps, setup on ``scan_out`` loses 30.0 ps to +16.5 ps, and ``part_id`` loses 155.2 ps. On the top side, setup on ``bcast`` gains 59.6 ps and ``ring_rst_n`` loses 93.3 ps. Every port still meets its budget (budget table of r30). The least setup at a tile port is +20.1 ps at ``load_valid`` and ``load_data``, against +22.5 ps at ``unload_ready``. The top's mean register clock, from which the tile's port delays count, arrives 324.2 ps after the ``clk`` pin at SS against 333.4 ps, and 379.4 ps after the ``ring_clk`` pin against 401.7 ps. The earliest ``bcast`` or ``scan_in`` arrival at a partition pin is 55.2 ps after the partition's mean register clock at FF, at ``u_part2/scan_in[0]``, against 51.4 ps at ``u_part0/bcast_data[87]``.
- The top holds 7 ``ring_clk`` spare clusters against 8, the number that covers its ring registers as placed, so the tile holds 19. The ring chain holds 1,513 flip-flops against 1,515, 38 of them ring spare flip-flops against 40, and the core chains are unchanged. The spares take 1.91% of the partition's standard cells against 1.92% and 2.84% of the top's against 2.87%. Their reach is 15.7 um for ``clk`` and 13.6 um for ``ring_clk`` in the partition against 16.2 um and 14.6 um, and 15.8 um and 14.7 um at the top against 15.7 um and 15.3 um.
- Static IR drop in the partition is 0.30% against 0.47%. The tile draws 142.3 mW against 142.5 mW, and one partition 29.7 mW against 29.8 mW. The tile's IR drop of 1.14% is unchanged.

The changes from release 1.5 are in the integration notes of release 2.0, at commit 4f761cd (tag v2.0), those from release 1.4 in the notes of release 1.5, at commit 8dfed98 (tag v1.5), and those from release 1.3 in the notes of release 1.4, at commit a1e9524 (tag v1.4).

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

We place the tile in R0, MX, MY or R180 only. ASAP7 has all gates in one direction, so a turned block cannot be made (the design review, section Second review, finding S5). The Cassis-QAP specification, section Floorplan, puts the router to the north of the tile and the next tile to the south.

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

Static IR drop in r30 is 0.30% in the partition and 1.14% in the tile, partitions included, against 1.0% and 2.0% (sign-off reports of both levels). The tile's worst point is on ``VSS`` inside ``u_part3``, and its worst ``VDD`` drop is 0.97%. Each analysis takes ideal supplies at the level's own supply pins. The specification holds the drop within 3% per rail across both levels (section Power and IR drop), so the drop of the chip grid above the M9 pins comes on top of it. The tile draws 142.3 mW and one partition 29.7 mW on the workload at TT with ``clk`` at 0.8 ns (sign-off reports of r30, four partitions included in the tile), with each memory port clocked only in the cycles that use it. Power and IR drop are estimates, since the macros have typical views only and a stated power.

Routing over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top may route over a partition on M6 and M7. In the routed tile of r28, 450 of the top's nets run over a partition, all on M6 and 57 of them also on M7, as read from its DEF.
- The top must not route over a partition on M1 to M5. The routed abstract blocks M1 to M5 over the whole outline, since the partition routes on M2 to M5. The top's M4 wires reach the partition's pins at the pin edge only, and enter the outline by no more than 0.03 um.
- The top must not cut or narrow the M6 straps over a partition, which carry all of its supply, and places no cell inside the 1.08 um halo.
- M8 and M9 carry the grid only. The tile routes its signals up to M7, and the tile's sign-off finds no signal net above M7.

One extraction of the assembled tile of r28 moved no timing verdict against the joined extractions of the two levels (run record r26, section On the clean build r28). Setup at SS came out at +31.6 ps against +34.0 ps, 2.5 ps lower, hold at FF at +10.3 ps against +10.4 ps, and setup in ``shift`` at SS at +478.2 ps against +485.3 ps. Nets across the partitions' edges gain 12.1% of capacitance in the assembled extraction, and nets inside a partition 2.5%. The same comparison on the layouts of release 1.3 gave 2.5 ps lower setup at SS (run record r17, section Coupling across the levels).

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
     - 0.8 ns in the functional mode, 10 ns in scan shift
     - ``BUFx2_ASAP7_75t_R``
     - 1.1 to 1.6 fF
     - 14.4 to 16.4 ps and 7.4 to 8.2 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ``BUFx2_ASAP7_75t_R``
     - 7.9 to 8.3 fF
     - 64.8 to 66.4 ps and 28.6 to 29.3 ps

The constraints put a ``BUFx2_ASAP7_75t_R`` driver on every input, the clocks included, and 5 fF on every output. They set no input transition and no source latency, so the transitions above are what that driver gives into the built pin loads (path reports of flat timing, r30). The chip drives each clock pin at least as hard. The ``ring_clk`` edge is slower because its wire runs over ``u_part0`` on M6 to the first buffer of its tree, which stands in the channel at x = 73.8. Clock uncertainty is 30 ps for setup and 10 ps for hold. Cells and nets are derated by 5% early and late, and the macros, which have typical views only, by 10%.

The table gives the insertion delays as built, counted from the input of the modelled driver (clock-latency table of r30, from flat timing). The specification holds insertion to 600 ps and skew to 100 ps across both levels (section Clock budgets).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - SS, flat timing
     - FF, flat timing
   * - ``clk``
     - 27,295 pins, the 364 ``clk`` spare flip-flops and the 36 clock pins of all 20 memories among them
     - 265.0 to 335.7 ps, mean 323.6 ps, skew 70.7 ps
     - 156.8 to 202.1 ps, skew 45.3 ps
   * - ``ring_clk``
     - 1,513 pins, the 38 ring spare flip-flops among them
     - 376.5 to 388.9 ps, mean 384.4 ps, skew 12.4 ps
     - 227.2 to 234.3 ps, skew 7.1 ps

The top drives each partition's clock pins early by the partition's own insertion. At SS the partitions' ``clk`` pins see the edge at 132.8 to 134.5 ps and their own trees add 181.2 to 197.4 ps, with means of 189.8 to 190.1 ps, against a budget of 200 ps within 25 ps. Their ``ring_clk`` pins see it at 222.3 to 226.4 ps and their trees add 159.9 to 162.5 ps, against 150 ps within 25 ps. The partition's own sign-off in r30 puts its mean insertion at 195.2 ps for ``clk`` and 164.2 ps for ``ring_clk`` at SS. The eight register file clock pins of each partition arrive -0.3 to +5.1 ps from the mean of its flip-flops at SS, all within the spread of its flip-flops, and the latest partition sink is a flip-flop of ``u_part1``, at 331.9 ps. The latest sink across both levels is a flip-flop of the top, the ``clk`` spare flip-flop ``spare_28_sdf0`` at 335.7 ps (flat clock check and clock arrivals of r30).

SRAM clocks
~~~~~~~~~~~

The SRAMs hold their inputs 50 ps after their clock edge, longer than the load unit's write-word flip-flops take to change at FF. Clocked with the top's flip-flops, they needed 676 hold buffers behind their 1,024 write-data pins in the tile routed at 0.8 ns in run r14 (the Cassis-QAP specification, section Floorplan at 0.8 ns, and the design review, section Review of the 1.25 GHz grade, row T10, and section Review of the grade's sign-off, row V6). After the tile's tree is built, the flow therefore moves each SRAM's clock gate up the register tree one buffer level at a time, until the placement estimate puts the macro's clock pin 40 ps or more ahead of the top's mean register arrival at SS. A gate that the last level took more than 15 ps past that lead then gets a BUFx4 pad buffer ahead of it, provided the lead stays met. In r30 the flow SRAMs climbed two levels and the distance SRAMs three, and none took a pad (the flow's clock tree log of r30). No hold buffer is left behind the write-data pins, and 636 cells stand there in place of 1,310, 395 of them repair buffers and 241 from synthesis (the routed tile of r28, counted as in run record r16, section Items of the floorplan). The read data leave the SRAMs earlier by the same lead.

The table gives each SRAM's clock pin against the top's 6,291 flip-flops, the 132 ``clk`` spare flip-flops among them, which arrive at 313.2 to 335.7 ps with a mean of 324.2 ps at SS, and at 182.2 to 202.1 ps with a mean of 192.4 ps at FF. The arrivals come from flat timing of r30, and the clock-latency table gives each SRAM in a row of its own. The lead is set on the placement estimate, so the routed leads differ from 40 ps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin, SS
     - Ahead of the top's mean, SS
     - Ahead of the earliest top flip-flop, SS
     - Clock pin, FF
     - Ahead of the top's mean, FF
   * - ``u_top.u_flow0.u_macro``
     - 281.4 ps
     - 42.8 ps
     - 31.8 ps
     - 164.1 ps
     - 28.2 ps
   * - ``u_top.u_flow1.u_macro``
     - 277.7 ps
     - 46.4 ps
     - 35.5 ps
     - 160.5 ps
     - 31.9 ps
   * - ``u_top.u_dist0.u_macro``
     - 265.0 ps
     - 59.2 ps
     - 48.2 ps
     - 157.6 ps
     - 34.8 ps
   * - ``u_top.u_dist1.u_macro``
     - 268.1 ps
     - 56.0 ps
     - 45.1 ps
     - 156.8 ps
     - 35.5 ps

Flat timing of r30 gives the SRAMs' own paths as follows.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Worst setup into its pins, SS
     - Worst hold into its pins, FF
     - Worst setup from its read data, SS
   * - ``u_top.u_flow0.u_macro``
     - +162.3 ps
     - +34.5 ps, ``wd_in[185]``
     - +105.6 ps, into ``bcast_data[45]``
   * - ``u_top.u_flow1.u_macro``
     - +148.5 ps
     - +50.3 ps, ``wd_in[185]``
     - +90.6 ps, into ``bcast_data[71]``
   * - ``u_top.u_dist0.u_macro``
     - +178.5 ps
     - +55.9 ps, ``addr_in[5]``
     - +449.6 ps
   * - ``u_top.u_dist1.u_macro``
     - +141.9 ps
     - +47.0 ps, ``addr_in[5]``
     - +478.3 ps

The lead widens the ``clk`` skew across both levels. Without the SRAMs, the sinks of both levels span 313.2 to 335.7 ps at SS, and both ends are flip-flops of the top.

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS, flat timing of r30
     - ps
   * - skew across both levels, all sinks
     - 70.7 (65.9 in release 1.5, run r23)
   * - skew without the four SRAM clock pins
     - 22.4
   * - taken by the SRAMs' lead
     - 48.2
   * - limit of the specification
     - 100
   * - left to chip integration
     - 29.3

The skew counts from the tile's ``clk`` pin, so the chip's skew between tiles does not enter it. What enters it is anything that moves the arrivals inside the tile unevenly, such as coupling from chip wiring over the tile's clock nets. The chip keeps such effects within the 29.3 ps left. The lead is intended, so a chip timing run keeps the tile's tree as built and does not balance it.

The clock-latency table of the hand-off gives the top's 6,291 flip-flops and each SRAM clock pin in rows of their own, and the flat clock check prints each SRAM clock pin against the top flip-flops' mean, 42.8 to 59.2 ps ahead at SS and 31.8 to 48.2 ps before the earliest top flip-flop.

Flat timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Worst hold
   * - ``func``
     - SS
     - +16.9 ps
     - +30.1 ps
   * - ``func``
     - FF
     - +153.4 ps
     - +10.2 ps
   * - ``shift``
     - SS
     - +498.3 ps, the ``rst_n`` bound
     - +30.1 ps
   * - ``shift``
     - FF
     - +656.6 ps, the ``rst_n`` bound
     - +10.2 ps

The table comes from flat timing of r30, with each partition as its routed netlist and the extractions of both levels joined at the partition pins. Release 1.5 gave +28.3, +34.4, +162.3 and +8.7 ps in ``func`` (run r23). The worst setup path at SS in ``func`` lies inside each partition, from ``u_lanes.flow[1]`` into ``u_lanes.g_lane[2].product[16]``, which the partition's own sign-off finds at +16.9 ps as well. The worst inside the top follows at +20.4 ps, from ``load_valid`` into the enable of the clock gate ``u_top.u_permutation.u_best_gate``. The worst hold path at FF in both modes is a scan path inside each partition, from ``u_lanes.flow[3]`` into the scan input of ``u_lanes.flow[2]``, which the partition's own sign-off finds at +10.2 ps as well.

Port budgets
~~~~~~~~~~~~

Tile port delays count from the mean clock arrival at the top's registers, 324.2 ps after the ``clk`` pin at SS and 192.4 ps at FF, and 379.4 ps and 231.2 ps for ``ring_clk`` (sign-off report of the tile, r30). A chip that times the ports from the clock pin adds this arrival. The arrival moves with the tree, so the chip's view of the budgets follows the tile's timing views rather than a fixed figure.

The package holds one constraint file for each level and mode, ``qap_tile_func.sdc`` and ``qap_tile_shift.sdc`` for the tile and ``qap_part_func.sdc`` and ``qap_part_shift.sdc`` for the partition. Each file stands alone. It holds only SDC commands with literal numbers and object names, sources no script and needs nothing from the installation, so any timer that reads SDC takes it with the level's netlist, Liberty and SPEF.

The project's own constraints place each port delay at the mean clock arrival through a procedure of the sign-off installation, which picks a register when the constraints are read. When we make the package, we read each mode's constraints on the routed level with its extraction at SS and FF together. For each clock the procedure then picks the register clock pin whose arrival lies nearest the mean at both corners, and we write out the constraints as the timer holds them, with that pin named as the ``-reference_pin`` of each port delay of the clock. The first lines of each file name the two pins. A timer that reads the file counts each budget from that register's arrival, which it takes from the SPEF, so the chip adds no figure of its own.

The package's check reads each file again with the installation hidden. It fails unless the read completes without a message, each input other than the clocks, the resets, ``part_id`` and the static test controls has an input delay, each output has an output delay, and the worst setup and hold slack of each port bus and each pair of clocks at SS and FF lies within 0.1 ps of the project's constraints.

The sign-off times each corner in a session of its own, in which the procedure picks the register nearest the mean at that corner alone. A port's slack under the package's files can differ from the sign-off's by the difference between the arrivals of the two registers.

The last column comes from the package's budget table of r30, section Tile ports, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the tile, each way
     - Setup at SS, hold at FF
   * - ``load_valid``, ``load_data``
     - clk
     - 450 ps
     - +20.1 ps, +18.4 ps
   * - ``load_ready``
     - clk
     - 450 ps
     - +103.5 ps, +73.2 ps
   * - ``unload_ready``
     - clk
     - 450 ps
     - +35.8 ps, +16.5 ps
   * - ``unload_valid``, ``unload_data``
     - clk
     - 450 ps
     - +90.3 ps, +62.1 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - clk
     - 450 ps
     - not in the budget table
   * - ``ring_in_*``
     - ring_clk
     - 5.0 ns
     - +4,667.6 ps, +36.4 ps
   * - ``ring_out_*``
     - ring_clk
     - 5.0 ns
     - +4,725.0 ps, +79.7 ps
   * - ``scan_ring_in``, ``scan_ring_out``
     - ring_clk
     - 5.0 ns
     - not in the budget table
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, see Resets
     -
   * - ``scan_en``, ``test_mode``
     - none
     - static in each mode
     -

At 0.8 ns a stream port keeps 320 ps inside the tile, so a stream input drives only an enable or a select and every stream output comes from a register (the Cassis-QAP specification, section Port budgets). The data outputs come straight from their registers, and ``load_ready`` and ``unload_valid`` pass one gate, which takes them low with the top's synchronized core reset (section Resets). The budget table does not list the tile's scan ports. The tile's sign-off times each of them against its budget in both modes, and flat timing of r30 reaches the tile's ``scan_out`` pins with 90.7 ps or more of setup at SS.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every ``bcast`` and ``ret`` bit is registered on both sides of the partition boundary, and the parent's boundary flip-flops share the partition's clock arrival. One cycle of 800 ps less 30 ps of uncertainty holds both halves, which the partition's constraints split as below (the Cassis-QAP specification, section Port budgets). Delays count from the partition's mean register clock. The results come from the package's budget table of r30, section Partition ports, in the functional mode. The partition side is the routed partition alone, and the top side is the routed tile with the partition as its abstract, worst over the four instances. Each figure is the worst over the ports of its row.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Clock
     - Parent's share, max
     - Earliest arrival from the parent
     - Partition's share
     - Partition side, setup SS and hold FF
     - Top side, setup SS and hold FF
   * - ``bcast_valid``, ``bcast_data``
     - clk
     - 490 ps in
     - 40 ps
     - 280 ps
     - +145.2 ps, +17.9 ps
     - +206.9 ps, +69.3 ps
   * - ``scan_in``
     - clk
     - 490 ps in
     - 0 ps
     - 280 ps
     - +56.8 ps, +22.3 ps
     - +268.0 ps, +107.5 ps
   * - ``ret_valid``, ``ret_data``
     - clk
     - 490 ps out
     - 0 ps
     - 280 ps
     - +136.7 ps, +40.8 ps
     - +375.0 ps, +45.2 ps
   * - ``scan_out``
     - clk
     - 600 ps out
     - 0 ps
     - 170 ps
     - +16.5 ps, +48.9 ps
     - +93.8 ps, +76.7 ps
   * - ``ring_in_*``, ``scan_ring_in``
     - ring_clk
     - 6,000 ps in
     - 0 ps
     - 3,970 ps
     - +3,802.0 ps, +15.4 ps
     - +4,667.6 ps, +36.4 ps
   * - ``ring_out_*``, ``scan_ring_out``
     - ring_clk
     - 6,000 ps out
     - 0 ps
     - 3,970 ps
     - +3,799.9 ps, +47.1 ps
     - +4,721.9 ps, +54.2 ps
   * - ``rst_n``
     - none
     - 400 ps of the tile's 800 ps
     -
     - 400 ps to the synchronizer
     - +339.2 ps
     - +665.6 ps
   * - ``ring_rst_n``
     - none
     - 3,000 ps of the tile's 5,000 ps
     -
     - 2,000 ps to the synchronizer
     - +1,939.3 ps
     - +4,551.1 ps
   * - ``part_id``
     - none
     - tied in the parent
     -
     - 1,000 ps
     - +311.9 ps
     -

``bcast_data[91:84]`` reach no register in the partition and ``ret_data[63]`` is read by nothing at the top, so those pins are not timed. For a parent that places the partition, the split means the following.

- The parent drives each partition's ``clk`` pin early by the partition's insertion, which is budgeted at 200 ps within 25 ps at SS and which the partition's timing views carry as built. Its ``ring_clk`` budget is 150 ps.
- The parent has 490 ps from the partition's mean register clock to bring a ``bcast`` or ``scan_in`` bit to the pin, and 490 ps from then on to take a ``ret`` bit from the pin into its register. A ``scan_out`` bit leaves the partition's last scan flip-flop, stitched beside its pin, with 600 ps for the parent, which in the tile holds 150 ps of top wire and the tile's own 450 ps.
- The partition's hold on ``bcast`` is closed only for bits that arrive 40 ps or more after its mean register clock at FF. In the tile of r30 the earliest arrival of a ``bcast`` or ``scan_in`` bit is 55.2 ps, at ``u_part2/scan_in[0]`` (the flow's final report of the tile at FF), so no ``bcast`` bit arrives sooner. A parent that brings a ``bcast`` bit in earlier sees its hold check against the partition's view fail and repairs it on its own side.
- ``scan_in``, ``ret`` and the ring ports assume 0 ps on the early side.
- A ring word moves from one station to the next in one 10 ns cycle. Each partition keeps 3,970 ps on each side, which leaves 2,000 ps of wire between neighbours.
- The parent's wire from its reset pins to the partition's has 400 ps for ``rst_n`` and 3,000 ps for ``ring_rst_n``. ``part_id`` is tied to the instance's number.

Resets
------

Both resets are active low and may be asserted and released at any time. Each level takes each reset through its own two-stage synchronizer, so both edges act synchronously inside, and the top and the partitions may act one clock edge apart. In test mode the synchronizers hold both resets released. The first cycles after release, such as ``load_ready`` from the fourth ``clk`` edge after ``rst_n`` rises and the first ring word that a station serves, are given in the Cassis-QAP interface note, section Resets. When ``rst_n`` falls, ``load_ready`` and ``unload_valid`` are low from the second rising ``clk`` edge after the fall, or the third if the synchronizer resolves late. The stream logic behind them takes its reset one edge later, so no beat moves at the edge at which that logic takes it. A register access that either reset meets is done whole or not at all.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
     - Bound from the pin to every synchronizer
   * - ``rst_n``
     - 16 ``clk`` cycles and 5 ``ring_clk`` cycles
     - core back to ``IDLE``, every register to its reset value, ring keeps passing words
     - 800 ps, one ``clk`` period, no hold check
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 16 ``clk`` cycles
     - ring words in flight and accesses in progress cleared, register contents kept
     - 5,000 ps, no hold check

The ``rst_n`` bound keeps the release at the top and at the four partitions within one ``clk`` edge of each other. In flat timing of r30, ``rst_n`` reaches the five synchronizer inputs of both levels 140.2 to 268.6 ps after the pin at SS, and the bound is met with 498.3 ps to spare. The ``ring_rst_n`` bound is met with 4,551.1 ps to spare (budget table of r30).

The chip guarantees the following for both resets.

- It holds each reset asserted for at least its minimum length, counted in cycles of running clocks. A shorter pulse may reach some of the tile's synchronizers and not others.
- It drives each reset with one clean edge each way, without glitches, and at least as hard as the modelled ``BUFx2_ASAP7_75t_R``.
- It needs no timing relation between either reset and either clock, since every synchronizer takes both edges. Tiles on one chip may therefore leave reset on different clock edges.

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
   * - 0, 2, 4
     - ``scan_in[n]`` to ``scan_out[n]``
     - clk
     - 787 in the top, then chain 0 of the partition n/2 with 2,621
     - 3,408
     - not inverted
   * - 1, 3, 5, 7
     - ``scan_in[n]`` to ``scan_out[n]``
     - clk
     - 786 in the top, then chain 1 of the partition (n - 1)/2 with 2,621
     - 3,407
     - inverted
   * - 6
     - ``scan_in[6]`` to ``scan_out[6]``
     - clk
     - 786 in the top, then chain 0 of ``u_part3`` with 2,621
     - 3,407
     - inverted
   * - ring
     - ``scan_ring_in`` to ``scan_ring_out``
     - ring_clk
     - 309 in the top, then ``u_part0`` to ``u_part3`` with 301 each
     - 1,513
     - inverted

All 28,772 scan flip-flops of the tile are on these nine chains, the 364 ``clk`` spare flip-flops and the 38 ring spare flip-flops among them. The lengths and inversions were measured by shifting through every chain of the routed netlists in r30, with no mismatch. ASAP7's scan flip-flops have only an inverted output, so a chain inverts when it holds an odd number of them. The top's 6,291 ``clk`` flip-flops do not divide evenly over the eight chains, so chains 0, 2 and 4 are one flip-flop longer than the others and do not invert.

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

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a fault found after the base masks are made can be fixed by changing metal and via masks alone (the Cassis-QAP specification, sections Spare cells and Ring clock spares). A spare gate's inputs are tied and its output drives nothing, and a spare flip-flop holds its tied D, until an ECO joins the spare to the design. Spares come in clusters of two kinds, each cluster with its own tie cells. A ``clk`` cluster holds 17 RVT cells for fixes in the core. A ``ring_clk`` cluster holds 9 RVT cells for fixes in a ring station, whose new state must be clocked by ``ring_clk``. The partition holds 29 ``clk`` clusters and 3 ring clusters and the top 66 and 7, so the tile holds 182 and 19 with its four partitions. The table gives the counts of the spare check on the routed levels of r30, where the top's column leaves out the partitions.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a ``clk`` cluster
     - In a ring cluster
     - ``qap_part``
     - ``qap_tile``, top
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 1
     - 61
     - 139
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 1
     - 61
     - 139
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - 0
     - 29
     - 66
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 0
     - 29
     - 66
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - 1
     - 61
     - 139
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - 2
     - 122
     - 278
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 0
     - 29
     - 66
   * - ``SDFHx1_ASAP7_75t_R``, scan flip-flop
     - 2
     - 2
     - 64
     - 146
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 1
     - 32
     - 73
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - 1
     - 32
     - 73
   * - all
     - 17 cells, 1.969 um2
     - 9 cells, 1.210 um2
     - 520 cells, 60.7 um2
     - 1,185 cells, 138.4 um2

In the partition the spares take 1.91% of its 3,175.6 um2 of standard cells, 1.80% in ``clk`` clusters and 0.11% in ring clusters. At the top they take 2.84% of 4,877.5 um2, 2.66% and 0.17%. The specification holds both kinds together between 1% and 3% (section Amount and reach).

- Instances of a ``clk`` cluster are named ``spare_N_CELL``, where N is the cluster's index in its level and CELL one of ``sdf0``, ``sdf1``, ``ao0``, ``ao1``, ``xor0``, ``oai0``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``buf0``, ``inv0`` to ``inv3``, ``tie_low`` and ``tie_high``. Instances of a ring cluster are named ``spare_ring_N_CELL``, with CELL one of ``sdf0``, ``sdf1``, ``ao0``, ``nand0``, ``nor0``, ``inv0``, ``inv1``, ``tie_low`` and ``tie_high``. N counts from 0 in each kind. The tie nets are ``spare_N_low`` and ``spare_N_high``, or ``spare_ring_N_low`` and ``spare_ring_N_high``. In the tile a partition's spares carry the instance's name, such as ``u_part2/spare_7_nand0`` or ``u_part2/spare_ring_1_sdf0``.
- The spares are fixed in place. The hand-off package's spare-cell tables give every cluster's center and clock in each level, and the partition's clusters in each of the four instances in tile coordinates. Every cluster of both levels is complete. Each register lies within 20 um of a complete cluster of its own clock domain, at most 15.7 um for ``clk`` and 13.6 um for ``ring_clk`` in the partition, and 15.8 um and 14.7 um at the top (spare check of r30).
- The four partition instances are one layout and hold the same spares. A partition ECO therefore changes all four alike, and must be correct in each of them, whatever its ``part_id``.
- An ECO cuts a spare's tie wire and joins the spare to nets within 20 um. A ``clk`` spare flip-flop is clocked from the ungated ``clk`` and sits on a ``clk`` chain. A ring spare flip-flop is clocked from the ungated ``ring_clk`` and sits on the ring chain. An ECO changes only a spare flip-flop's D and its functional loads, and its QN keeps feeding the next scan input, so the clock trees and the chains stay as built. A register that the RTL would put behind a clock gate takes a spare flip-flop with its cluster's AO22 as its hold select.
- An ECO that uses a ring spare takes its inputs from the ring domain alone, so the clock crossings stay those that the sign-off allows. A ``clk`` spare cannot take new state of the ring domain, since its output would cross into that domain outside those crossings.
- An ECO of either level may change V1, M2, V2, M3, V3 and M4, the same six masks at both levels. Every other layer stays as built. The M1 mask stays too, since each V1 via of a new wire lands inside the M1 shape of its pin. The partition's M5 straps, the top's wiring on M6 and M7 over the partitions and the grid on M8 and M9 are not touched.
- A net that an ECO draws again must lie on M4 or below, since removing its old wire would otherwise change M5 or a layer above. A fix on a net that reaches M5 keeps the net's old wire and draws only the new branch on M2 to M4, or adds that net's upper layers to the masks that it changes.
- A partition ECO brings new views of the partition. Chip integration takes them together with a new sign-off of the tile and new flat timing, both with the changed partition in all four places.

What stays unanalysed
---------------------

- Crosstalk delay and glitch noise. The router's buffering against crosstalk is off at both levels, since no limit asks for it and the sign-off does not judge crosstalk. The extraction of the assembled tile covers coupling capacitance in timing, but no noise analysis was run.
- The capture mode. Only the functional and shift modes are timed, and a capture mode (``test_mode`` 1, ``scan_en`` 0) has no constraints. No fault figure was taken, since the sign-off's fault check does not apply to either level in r30.
- Chip wires over the tile on M8 and M9 between the grid straps, since both levels were built and timed with nothing above the tile's own grid.
- The macros' corners. The register files and SRAMs have typical views only, so their timing rests on those views with a 10% derate, and power and IR drop rest on the stated macro power. These figures are estimates.
- Flat timing in sign-off joins the two levels' extractions at the partition pins. The extraction of the assembled tile is a separate run and not part of the sign-off. On the layouts of r28 it read setup at SS 2.5 ps lower and moved no verdict (run record r26).
- The memories' contents after scan shift, which are not defined, since their gates clock them on the enables that the chains shift through.

What chip integration checks
----------------------------

- The tile is placed in R0, MX, MY or R180 only.
- ``clk`` and ``ring_clk`` are driven at least as hard as the modelled driver, with transitions no slower than those in section Clocks, and the chip times the tile with its timing views, which carry the clock insertion.
- Coupling from chip wiring onto the tile's clock nets stays within the 29.3 ps left of the ``clk`` skew limit, and the tile's tree is kept as built.
- The stream and scan ports meet 450 ps outside the tile and the ring ports 5.0 ns, counted from the tile's mean register clock, and the chip holds every input steady until that clock at FF.
- Both resets meet section Resets, and ``scan_en`` and ``test_mode`` are static in each mode, with ``clk`` at 10 ns in shift.
- The chip's M9 grid continues the tile's straps at the same positions, and the drop of the chip grid adds to the tile's 1.14% within the chip's supply budget.
- Chip wiring over the tile stays on M8 and M9 between the grid straps, and is analysed there for timing and noise.
- Crosstalk and glitch noise on the tile's nets are analysed in the chip's context where the chip's sign-off asks for them.
- Macro timing, power and IR drop are taken again when SS and FF views of the register files and SRAMs are available.
- A capture mode is constrained and timed if the chip's test uses one.
- After scan shift, the host loads F, D and the permutation again before a run, since the memories' contents are not defined.
- After a metal-only ECO, the chip takes the new views of the changed level, and after a partition ECO also a new sign-off of the tile and new flat timing (section Spare cells).
