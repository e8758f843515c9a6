r16: first full pass at 0.8 ns
==============================

The reworked RTL, its synthesis at high effort, the port budgets of the plan at 0.8 ns and the SRAM clocks ahead of their inputs, taken through both levels to GDS, the hand-off package, the sign-off command on both levels, flat timing and the project's own checks.

Changes since the baseline (r14)
--------------------------------

- Noise unit: each 3-bit digit's product with T is a choice among T, 3T, 5T and 7T held in registers (commit 492f3d8). Synthesis no longer judges the clock out of reach (its FLOW-042 note is gone from both levels' logs), so it builds the other sums with carry networks for the clock.
- Load unit: ``load_valid`` only enables a count, position and decode formed from registers (7b85a68).
- Synthesis at high effort (862d18e).
- Partition port budgets: ``bcast``, ``scan_in`` and ``ret`` 490 ps outside and 280 ps inside, ``scan_out`` 600 ps outside, ``bcast`` minimum input delay 40 ps (b32514d).
- Each SRAM's clock gate climbs two levels of the tile's tree after it is built (87135c8).
- The clock root delay aims 10 ps above the budget, and ``make signoff`` runs the hand-off as a step of its own (f684648, below).

The slot sum into ``sum_west_1[31]``, before and after, placed at SS with ideal clocks::

    r14: return_data[0] QN 100.8 ps, then 30 MAJx2 gates in a row, arrival 886.7 ps, slack -159.2 ps
    r16: return_data[65] QN 71.5 ps, then a carry network of AOI21, OAI21, AO21 and MAJ gates with five
         full adders, arrival 704.2 ps, slack +25.7 ps

The slot product into ``product_3[14]`` went from -186.1 ps (a ripple of twelve full adders behind 300 ps of fan-out buffers) to an arrival of 717.6 ps.

A first attempt
---------------

The first ``make signoff`` on 87135c8 stopped in the hand-off package after 766 s. Flat timing met every path, but the clock check failed::

    FAIL clk u_part0: own tree 173.9 to 191.0 ps, outside 200 +- 25 ps

The root delay had added no buffer to the partition's ``clk`` tree, since the placement estimate read its mean arrival as 197.3 ps. Routed and extracted it was 187.5 ps, and flat timing, with the tile's slower clock pin, 180.6 ps. The root delay now aims at 210 ps, and ``make signoff`` builds the layouts first and runs the hand-off as one step, so that a failing flat check no longer stops the sign-off runs.

The run
-------

``make signoff HANDOFF_RUN=r16 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` on commit f684648 in a fresh clone with an empty build folder, 2,305 s. The clone had no lock folder beside it, so the lock check did not apply (CI checks it)::

    PASS handoff
    FAIL signoff_qap_part     SIGNOFF FAIL qap_part: 27 passed; failed: record
    FAIL signoff_qap_tile     SIGNOFF FAIL qap_tile: 27 passed; failed: levels, record
    PASS flat_timing
    PASS scan_shift
    PASS reset_unknowns
    PASS latency
    PASS cell_mix
    PASS cell_mix_bad

Every check of the design passed. ``record`` failed because ``runs/signoff.csv`` still held release 1.2's figures (``wire_length_um: 1.044e+05, recorded as 1.0192e+05``), since the run was made without ``--record``, and the tile's ``levels`` check failed because the partition's verdict was not PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 1.0 ns (r13)
     - r16 at 0.8 ns
     - Limit
   * - setup, partition and tile (sign-off, SS)
     - +68.8 ps, +65.2 ps
     - +28.7 ps, +31.1 ps
     - 0
   * - hold, partition and tile (sign-off, FF)
     - +12.7 ps, +15.4 ps
     - +12.6 ps, +15.3 ps
     - 0
   * - flat setup SS, flat hold FF (func, shift)
     - +65.2 ps, +9.9 ps
     - +28.1 ps, +12.6 ps and +12.6 ps
     - 0
   * - clk insertion and skew across both levels, SS
     - 330.8 ps, 32.7 ps
     - 349.3 ps, 75.5 ps
     - 600 ps, 100 ps
   * - ring_clk insertion and skew, SS
     - 375.6 ps, 14.2 ps
     - 363.6 ps, 10.6 ps
     - 600 ps, 100 ps
   * - partition clk and ring_clk trees (flat)
     - 178.9 to 195.5 ps, 141.4 ps
     - 199.7 to 218.0 ps, 138.8 to 144.4 ps
     - 200 +- 25 ps, 150 +- 25 ps
   * - power on the workload (estimate)
     - 25.89 mW, 124.57 mW at 1.0 GHz
     - 29.61 mW, 141.33 mW at 1.25 GHz
     - 35.6 mW, 171 mW
   * - static IR drop
     - 0.27%, 0.99%
     - 0.35%, 1.13%
     - 1.0%, 2.0%
   * - hold buffers, SLVT (flow's final reports)
     - 2.5% and 3.8%, 2.8% and 5.5%
     - 2.4% and 4.5%, 10.1% and 8.7%
     - under 10%, at most 25%
   * - synthesized cells, partition and top
     - 15,235, 22,666
     - 15,303, 23,403
     -
   * - placed standard cells, partition and top
     - 17,966, 28,827
     - 17,856, 29,496
     -
   * - workload, accepted swap, rejected trial, latency
     - 47,770, 180, 45, 9 cycles
     - 48,163 cycles (38,530 ns), 180, 45, 9 cycles
     - 39,800 ns, 184, 56, 11
   * - coverage, lines and branches (tile)
     - not taken from r13 here
     - 99.9%, 99.9%
     - 90%
   * - mutants, all and control (tile, partition)
     - 96.7% and 95%, 100% and 100%
     - 96.7% and 95%, 100% and 100%
     - 26 of 30, 14 of 20

Against the routed baseline of r14, the top has 1,885 fewer placed cells (29,496 against 31,381), SLVT falls from 14.2% to 8.7% and hold buffers from 5.2% to 4.5%. The tile's power rises 13.5% against 1.25 times the clock, so its energy per cycle falls by 9%.

Items of the floorplan
----------------------

- SRAM write data: 1,310 buffers and inverters behind the 1,024 write-data pins in r14 (676 hold buffers, 386 repair buffers, 248 from synthesis), 669 in the tile routed with the SRAMs clocked ahead (428 repair buffers, 239 from synthesis, 2 slew buffers), counted by ``scripts/write_data_buffers.tcl``. The SRAMs' clock pins arrive 274.4 to 284.8 ps at SS against the top's flip-flops' 317.8 to 345.7 ps, which widens the skew across both levels from 30.1 ps (r14) to 75.5 ps, inside the limit of 100 ps.
- Broadcast minimum input delay: with 0 ps (r14 rebuilt from 0524dd6 for the count) 151 hold buffers follow the partition's 97 ``bcast`` inputs; with 40 ps, 14 (``scripts/port_buffers.tcl``). The partition's hold buffers fall from 3.0% to 2.4% of cell area. In the routed tile the earliest ``bcast`` arrival at FF is 69.6 ps after the partition's mean register clock, over the 40 ps that it assumes.
- Crosstalk buffering stays off (specification, section Floorplan at 0.8 ns).

Placed timing
-------------

Placed at SS before any setup repair, the partition has +6.8 ps. The top has -57.5 ps at 16 endpoints of the broadcast's DATA beat (``u_broadcast.beat`` through the 64-way choice of the row registers and a 9-bit difference), -38.0 ps at the tile's ``scan_out`` from ``u_part0``, and 83 more endpoints between -25.8 and -1.1 ps. The top therefore misses the specification's 5% (-40 ps) at placement in one class. At global route, after the flow's repair, the partition reads -0.2 ps and the top +24.4 ps, and both levels were routed from there. The class placed at -57.5 ps ends at +28.1 ps in flat timing.

Not done or left open
---------------------

- The top's placed timing misses -40 ps in the DATA beat class, as above. It was not reworked, since repair closes it at global route.
- The second mutant draw of the partition (``--seed 2``) left four survivors (0, 90, 96 and 108 of that draw), not analysed.
- The partition's flow report reads +3.4 ps at its ``scan_out[1]``, where the chain's last flip-flop sits on a late gated branch. The sign-off reads +28.7 ps for the partition's worst setup.
