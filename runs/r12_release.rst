r12: release 1.1, memory clocks gated by their own access
=========================================================

The power report of release 1.0 (r11) gave the partition 34.40 mW and the tile 169.78 mW on the bench's workload. The macro views charge 1.345 pJ on each edge of a register file's ``rclk`` and ``wclk`` and of an SRAM's ``clk``, whatever the enables say, and every one of those pins hung on an ungated leaf. So each register file drew 5.38 mW and each SRAM 2.69 mW in every cycle, 96.8 mW or 57% of the tile.

Changes
-------

- Each memory port is clocked through a gate of its own in its wrapper: a register file's ``rclk`` by its read enable and ``wclk`` by its write enable, an SRAM's ``clk`` by its chip enable. The test enables are tied low, since the memories are in no chain.
- The tile's hook that took the SRAM clock pins off the clock before the tree and joined them to a register leaf after it would now have bypassed the gates. It is gone, and each gate is a sink of the register tree.
- The first partition build with the gates failed sign-off's electrical check: ``rebuffer570/A`` and ten more pins at 0.350 ns against 0.32 ns. They were on the ``scan_en`` tree, where an INVx1 drove ten inverters. Both modes hold ``scan_en`` constant, and the router's wire estimate leaves out the wires of a constant net, so the flow saw 268 ps there and sign-off 345 ps. A slew margin of 15% in design repair changed nothing. After the tree the flow now lifts the cases on ``scan_en`` and ``test_mode`` for one design repair with the wires estimated, and holds the 291 buffers of those trees.
- The cell breakdown (``make cell-growth``) showed that 5,289 of the top's 15,109 added cells were buffers against crosstalk, which the router adds at global route and which no limit asks for. That buffering is off at both levels (``tools/router_settings.tcl``).
- Both macro models fail on a clock edge with the port's enable low, and a checker bound to them in extra benches also fails on an enabled cycle without an edge.

The run
-------

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r12 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` ran on commit 14a6b62 in a fresh clone with an empty build folder, in 31 min 11 s::

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   8 passed, 0 failed

Flat timing ran once, in four sessions of about three minutes on four threads each, and served both the flat timing check and the hand-off reports. The release bars then ran on that build, ``signoff run signoff/qap_part.toml --release -j 8`` and then the tile's::

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The two release runs took 21 min 10 s together on 8 threads. At a release only the design's own bench counts: the partition catches 100% of all mutants and 95% of control mutants (mutant 96 survives there), the tile 96.7% and 95%.

Power
-----

From the sign-off command's power check on the bench's workload (53,873 ns). The tile's figure counts each partition with the power of the partition's own run.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - ``qap_part`` r11
     - ``qap_part`` r12
     - ``qap_tile`` r11
     - ``qap_tile`` r12
   * - ``power_mw``
     - 34.40
     - 25.89
     - 169.78
     - 124.56
   * - macros (``macro_power_mw``)
     - 30.16
     - 21.78
     - 162.88
     - 118.20
   * - clock tree
     - 0.98
     - 0.89
     - 1.83
     - 1.74
   * - sequential
     - 2.14
     - 2.13
     - 3.48
     - 3.53
   * - combinational
     - 1.13
     - 1.10
     - 1.59
     - 1.10
   * - leakage
     - 0.53
     - 0.53
     - 0.55
     - 0.54

By memory, from the check's list of instances (internal power of the macro, then its total with the power stated for IR analysis):

.. list-table::
   :header-rows: 1

   * - Memory
     - r11
     - r12
   * - each register file (16)
     - 5.38 mW internal, 7.53 to 7.55 mW with the stated 2.0 mW
     - 3.28 to 3.29 mW internal, 5.43 to 5.45 mW
   * - each SRAM (4)
     - 2.69 mW internal, 6.32 mW with the stated 3.5 mW
     - 0.03 mW internal, 3.66 mW

The register files' ports are clocked in about 61% of the workload's cycles, since both ports of every bank are busy through the 64 build sweeps and the 187 accepted trials' sweeps. The SRAMs are read a few words a trial. The top's combinational power fell by 0.49 mW with the crosstalk buffers gone. The clock tree, sequential and leakage figures moved by less than 0.1 mW.

With few accepts, on the bench's run ``all_reject`` (24 trials, none accepted, 24,238 ns), from ``signoff run ... -D power_test=all_reject --only power`` on the layouts of r11 and r12:

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - r11
     - r12
   * - ``qap_part``
     - 33.79
     - 26.77
   * - top's own cells and SRAMs
     - 31.58
     - 20.48

The tile's figure in that run counts the partitions with their own workload runs (r11: 169.18 mW), so the table gives the top's share, the tile's figure less the four partitions' 137.60 mW (r11). In the r12 run no partition run was present, and the command counted the partitions as 0. The partition draws more here than on the workload, because the build sweeps take a larger share of a short run.

Cells
-----

From ``make cell-growth`` on the stage databases. Standard cells without taps, fillers and decaps:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed r11
     - Placed r12
   * - ``qap_part``
     - 15,303 (r11), 15,235 (r12)
     - 18,064
     - 17,966 (+17.9%)
   * - top
     - 22,618 (r11), 22,531 (r12)
     - 37,727 (+67%)
     - 28,547 (+26.7%)
   * - tile with four partitions
     -
     - 110,003
     - 100,411

The top's growth in r12 is led by placement's design repair (1,793 cells), hold buffers (2,232) and setup repair (2,129 rebuilt or buffered cells). In r11 the placement repair sat mostly on the ``scan_en`` tree and on high-fanout selects, and most hold buffers on scan links. Also in r11, 3,419 buffers sat on the 256 write-data nets that run to all four SRAMs across the logic band, 1,238 of them against crosstalk. r12 was not broken down by net.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - partition setup and hold (sign-off)
     - +67.9 ps, +13.9 ps
     - +68.8 ps, +12.7 ps
   * - tile setup and hold (sign-off)
     - +61.8 ps, +16.3 ps
     - +65.2 ps, +17.7 ps
   * - flat, func SS setup and FF hold
     - +61.8 ps, +13.9 ps
     - +65.2 ps, +12.7 ps
   * - clk insertion and skew, both levels, SS
     - 324.4 ps, 32.8 ps
     - 329.4 ps, 31.4 ps
   * - ring_clk insertion and skew, both levels, SS
     - 381.9 ps, 15.0 ps
     - 375.6 ps, 14.2 ps
   * - partition clk and ring_clk trees (own run)
     - 189.0 ps, 140.0 ps
     - 193.5 ps, 141.4 ps
   * - worst hold into the register files, FF (flat)
     - +21.3 ps
     - +21.2 ps
   * - IR drop, partition and tile
     - 0.54%, 1.31%
     - 0.27%, 0.99%
   * - hold buffers, partition and top
     - 2.5%, 4.3%
     - 2.5%, 3.8%
   * - SLVT cells, partition and top
     - 3.5%, 5.7%
     - 2.8%, 5.5%

The clock check lists all 36 memory clock pins on 20 memories. Every one arrives inside its level's flip-flop spread: the SRAMs at 306.9 to 329.4 ps, the register files at 308.1 to 321.0 ps. The gating checks at the memory gates' enables (``make memory-gates``) have +246.2 ps of setup at SS in the partition, on the read gate of bank 2 from ``pair_valid`` through the bank selection, and +397.7 ps in the tile. Hold there is +157.8 ps and +137.8 ps at FF. The gates sit early in the tree but leave the enables most of the cycle, so no enable logic was moved.

Coupling
--------

With the crosstalk buffers gone, ``make flat-assembled coupling-compare`` ran again on the layouts of r12 (8 min 9 s, four threads). It extracts the assembled tile once and compares each endpoint with the joined extractions of the two levels. No path group changes its verdict. The worst setup and hold are unchanged (+65.2 ps at SS, +12.7 ps at FF), and among the worst 100 setup endpoints the largest change is -1.3 ps. The largest loss is -23.5 ps on the ring reset synchronizers of ``u_part3`` and ``u_part2``, which have about 4,500 ps of slack. Nets across a partition's edge carry 12.2% more capacitance in the assembled extraction, as in r10.

Release 1.0
-----------

``make final-qap_tile THREADS=6`` on tag ``v1.0`` (commit 72cfb85), in a fresh clone with an empty build folder, rebuilt both levels in 3 min 51 s. With the date records fixed by ``scripts/gds_epoch.py``, both GDS streams have the SHA-256 that the manifest of 1.0 gives (74a8a46a... and 13449d28...).

Not checked
-----------

- No mutant drawn by either level's sign-off touched a memory gate's tied test enable. The checker is seen to fail only on a wrapper whose read gate is held open (``tests/unit/memory_clock/run.sh``), and a missing edge is not shown failing.
- The all-reject power of the tile is not a figure of the command, since the tile counts each partition with its own run's power.
- In r11 the write-data bus to the four SRAMs carried 2,181 buffers besides the crosstalk buffers, most of them hold and placement repair. Placing the SRAM pairs with facing pins would shorten it, and was not tried.
