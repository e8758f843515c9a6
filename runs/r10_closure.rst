r10: both levels signed off on one commit
==========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=8`` ran in a fresh clone of commit 5c3c732 with an empty build folder, in 29 min 37 s. It built both levels to GDS, the partition first, ran the sign-off command on each level with ``--record``, and then the project's own checks. All eight steps passed::

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing
   PASS scan_shift
   PASS reset_unknowns
   PASS latency
   PASS cell_mix
   PASS cell_mix_bad
   8 passed, 0 failed

The limits now carry the outline as a goal on the die area of each level, and both meet it::

   goals      pass  die_area_um2/min: 6692.3 (at least 6625)
   goals      pass  die_area_um2/max: 6692.3 (at most 6700)
   goals      pass  die_area_um2/min: 49362 (at least 48870)
   goals      pass  die_area_um2/max: 49362 (at most 49400)

The partition's outline no longer follows the synthesized area. It is frozen at 70.416 x 95.04 um, and the size script stops if the netlist would put the starting utilization more than two points from 54% (53.7% now).

Before and after
----------------

Sign-off figures of r09 (two commits) and r10 (one commit). Hold is at FF. Hold buffers and SLVT are from the flow's final report.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 partition
     - r10 partition
     - r09 tile
     - r10 tile
   * - Setup, SS
     - +50.3 ps
     - +67.9 ps
     - +37.2 ps
     - +61.8 ps
   * - Hold
     - +9.4 ps
     - +13.9 ps
     - +16.0 ps
     - +16.3 ps
   * - Hold buffers, share of cell area
     - 4.6%
     - 2.5%
     - 6.8%
     - 4.3%
   * - SLVT, share of cells
     - 2.4%
     - 3.5%
     - 5.3%
     - 5.7%
   * - Cell area
     - 3,215 um2
     - 3,133 um2
     - 5,471 um2
     - 5,375 um2
   * - Static IR drop, worst rail
     - 0.31%
     - 0.54% (VSS)
     - 1.31%
     - 1.31% (VSS)
   * - Power, workload at TT
     - 34.4 mW
     - 34.4 mW
     - 169.9 mW
     - 169.8 mW

Flat timing of r10, with the joined extractions, in ps::

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   slow         61.8        0.0       37.0        0.0
   func   fast        284.2        0.0       13.9        0.0
   shift  slow        639.2        0.0       38.4        0.0
   shift  fast        820.6        0.0       14.3        0.0

Thinnest margins
----------------

We read the worst 20 setup endpoints at SS and the worst 200 hold endpoints at FF of flat timing on the layouts of r09, and again on r10.

Hold at FF, all 200 endpoints: scan inputs (SI) in func mode, where the scan inputs are still timed. Each was a link from a flip-flop under one clock gate to a flip-flop under another, whose clocks arrive up to 22 ps apart, so hold repair had buffered it up to its 10 ps margin, and routing left 9.4 ps. The chains were stitched by location alone. They are now stitched by clock gate and then by location, so most links join flip-flops on one branch of the tree and need no buffer, and the partition's hold repair keeps 15 ps in hand. Hold buffers fell from 4.6% to 2.5% of the partition's area and from 6.8% to 4.3% of the top's, and the thinnest hold went from +9.4 to +13.9 ps. In r10 the worst 100 hold endpoints at FF are still scan links between gate branches, now at 13.9 to 14.2 ps.

Setup at SS, worst 20: 32-bit sums in the top (the evaluation's partial sums, the cost and best cost, the noise product's digit sums and the acceptance metric) and the lanes' products in the partition. Synthesis built all of them as ripple carry chains of 20 to 30 AO21 or MAJ cells. A late synthesis derate 5% above the constraints' own left them as ripple chains, and a higher synthesis effort gave no steady gain (trial builds below). The flow's own final report read setup of 12 to 43 ps in the partition and 15 to 31 ps in the tile over six trial builds of the same design, because setup repair stopped at zero slack on estimated wires and routing then moved the worst paths by up to 25 ps either way. Setup repair now works to 40 ps on both levels (``SETUP_SLACK_MARGIN``), and sign-off reads +67.9 ps and +61.8 ps. The carry chains themselves are unchanged, and they remain the slowest paths.

Trial builds
~~~~~~~~~~~~

These ran to GDS in two scratch work trees on the committed RTL (c9f2f2f), with the changes below applied by hand. The figures are the flow's own final report at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Change
     - Partition setup
     - Partition hold
     - Tile setup
     - Hold buffers, partition and top
   * - none (r09's layouts)
     - +37.3
     - +9.6
     - +30.4
     - 4.6%, 6.8%
   * - chains by gate, hold margin 15 ps, synthesis derate 1.10
     - +42.9
     - +13.4
     - +14.6
     - 2.3%, 4.5%
   * - chains by gate, hold margin 15 ps
     - +12.2
     - +12.3
     - +16.2
     - 2.5%, 4.3%
   * - chains by gate, hold margin 15 ps, synthesis effort high
     - +37.0
     - +13.3
     - +24.7
     - 3.6%, 4.0%
   * - chains by gate continued from the last group's end, hold margin 15 ps, setup margin 20 ps
     - +37.1
     - +13.5
     - +31.5
     - 2.8%, 5.0%
   * - the same with setup margin 40 ps (committed as cd3d093)
     - +52.7
     - +13.9
     - +54.8
     - 2.5%, 4.3%

Clocks across both levels
-------------------------

The clock check of flat timing now holds ``ring_clk`` to the same 600 ps of insertion and 100 ps of skew as ``clk``, and checks each partition's ``ring_clk`` budget of 150 ps within 25 ps in the same session. It lists the clock pin of every memory and fails unless the ``clk`` tree reaches all 20 (four SRAMs and 16 register files, 36 pins). From r10::

   clock clk:       all sinks 26776 pins  min 291.6  max 324.4 ps, skew 32.8 ps
   clock ring_clk:  all sinks  1475 pins  min 366.9  max 381.9 ps, skew 15.0 ps
   u_part0 ring_clk: pin at 232.0 ps, own tree 134.9 to 138.3 ps, within 150 +- 25 ps
   u_top.u_flow0.u_macro/clk   324.1 ps, inside the top flip-flops' spread
   u_top.u_dist1.u_macro/clk   318.7 ps, inside the top flip-flops' spread

Every SRAM and register file arrives inside the spread of its level's flip-flops, so none got a leaf of its own. The worst ``ring_clk`` hold across a partition edge at FF is +40.7 ps, into ``u_part0`` at ``u_station.line_data[10]``. Flat timing also reports each memory's worst path in and out with the doubled derate of its typical-only view. The thinnest are hold into the register files at FF (+21.3 ps) and setup out of ``u_top.u_flow0.u_macro`` at SS (+101.0 ps).

Coupling across the levels
--------------------------

``make flat-assembled coupling-compare`` places the four partitions' routed layouts into the top's routed layout as one flat layout (840 boundary nets joined through the partition pin shapes), extracts it once, and times it with the same netlists and sessions as flat timing. Every net's resistors join all its connections (0 opens). On the layouts of r10:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, joined and assembled
     - Hold WNS, joined and assembled
     - Largest change among the worst 100 setup endpoints
   * - func slow
     - 61.8, 61.9
     - 37.0, 36.9
     - -4.5 (``u_top.u_load.beat[11]``, from ``load_valid``)
   * - func fast
     - 284.2, 283.3
     - 13.9, 13.9
     - -0.9
   * - shift slow
     - 639.2, 637.3
     - 38.4, 38.3
     - -4.7
   * - shift fast
     - 820.6, 819.7
     - 14.3, 14.3
     - -2.2

No path group's verdict moves. The largest setup loss over all endpoints is -22.3 ps, on ring paths with about 4,600 ps of slack. The largest hold loss is -5.4 ps at SS and -3.6 ps at FF. On the layouts of r09, the top's 731 nets with M6 or M7 over a partition gained 11.6% of capacitance (at most 3.1 fF), so we did not add spacing, shielding or blockages. Flat timing in ``make signoff`` still uses the joined extractions. The assembled run is a separate target.

Placed size
-----------

From the flow's final report of r10:

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - With taps, fillers and decaps
   * - ``qap_part``
     - 18,064
     - 39,921 (1,436 taps, 9,997 fillers, 10,424 decaps)
   * - ``qap_tile`` top
     - 37,727
     - 89,041 (4,228 taps, 17,918 fillers, 29,168 decaps)
   * - tile with four partitions
     - 110,003
     - 248,725

Mutants
-------

The partition's survivor of r09 (``finalize_site`` reset to 1) is caught by a port-level bench of the partition (``tests/unit/part/part_ports_tb.sv``, run ``sites_reset``), which the partition's sign-off now runs as an extra bench. The partition reads 100% on both draws. The tile keeps two survivors, 21 (a register-file read enable in ``u_part3`` stuck at 1) and 98 (``u_part3.u_control.next_owner`` stuck at 1). ``tb/mutants.rst`` argues why no tile port can show either of them. The tile reads 96.7% and 95%.

Not checked
-----------

- Macro timing, power and IR drop rest on typical-only views and the stated macro power, so they are estimates.
- The command's release bars were not run. At a release only the design's own bench counts, and there the partition's survivor 96 stays a survivor.
- The ripple carry chains were not rebuilt. They set setup at both levels.
