Runs
====

One row for each run that decided something. Slack is at SS with the 5% derates, 30 ps setup and 10 ps hold uncertainty. Up to r03 the clocks are ideal, before the clock tree. Area is the placed standard-cell area without macros. Overflow and DRC are blank where the run stopped before global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 59ad410
     - qap_part
     - detailed placement
     - +27.8
     - 0
     - +5.7
     -
     -
     -
   * - r01
     - 59ad410
     - qap_tile
     - detailed placement
     - -74.5
     - -1,470.7
     - -1.5
     -
     -
     -
   * - r02
     - 5e402d7
     - qap_tile
     - detailed placement
     - -55.1
     - -1,279.6
     - -3.9
     -
     -
     -
   * - r03
     - eb46171
     - qap_part
     - detailed placement
     - +3.5
     - 0
     - +7.0
     -
     -
     - 3,031
   * - r03
     - eb46171
     - qap_tile
     - detailed placement
     - -17.3
     - -79.3
     - -3.6
     -
     -
     - 4,685

   * - r04
     - 1d7fe8c
     - qap_part
     - GDS
     - +37.3
     - 0
     - +9.6 (FF)
     - 45
     - 0
     - 3,215
   * - r05
     - f77ff2a
     - qap_tile
     - GDS
     - +16.6
     - 0
     - +16.7 (FF)
     - 14
     - 0
     - 5,432
   * - r06
     - 1d7fe8c
     - qap_part
     - whole sign-off
     - +50.3
     -
     - +9.4 (FF)
     -
     - 0
     - 3,215

   * - r07
     - 9c7704c
     - qap_part
     - SIGNOFF PASS
     - +50.3
     -
     - +9.4 (FF)
     -
     - 0
     - 3,215

   * - r08
     - 33fd076
     - qap_part
     - SIGNOFF PASS
     - +50.3
     -
     - +9.4 (FF)
     -
     - 0
     - 3,215
   * - r08
     - 33fd076
     - qap_tile
     - whole sign-off (failed)
     - 
     -
     -
     -
     - 0
     -

   * - r09
     - 560d6c6
     - qap_part
     - SIGNOFF PASS
     - +50.3
     -
     - +9.4 (FF)
     -
     - 0
     - 3,215
   * - r09
     - 4ada004
     - qap_tile
     - SIGNOFF PASS
     - +37.2
     -
     - +16.0 (FF)
     -
     - 0
     - 5,471
   * - r09
     - 560d6c6
     - both, flat
     - flat timing
     - +37.2
     - 0
     - +9.4 (FF)
     -
     -
     -
   * - r10
     - 5c3c732
     - qap_part
     - SIGNOFF PASS
     - +67.9
     - 0
     - +13.9 (FF)
     -
     - 0
     - 3,133
   * - r10
     - 5c3c732
     - qap_tile
     - SIGNOFF PASS
     - +61.8
     - 0
     - +16.3 (FF)
     -
     - 0
     - 5,375
   * - r10
     - 5c3c732
     - both, flat
     - flat timing
     - +61.8
     - 0
     - +13.9 (FF)
     -
     -
     -
   * - r11
     - 72cfb85
     - both
     - SIGNOFF PASS, hand-off package
     - +61.8
     - 0
     - +13.9 (FF)
     -
     - 0
     -
   * - r12
     - 14a6b62
     - qap_part
     - SIGNOFF PASS, release bars
     - +68.8
     - 0
     - +12.7 (FF)
     -
     - 0
     - 3,126
   * - r12
     - 14a6b62
     - qap_tile
     - SIGNOFF PASS, release bars
     - +65.2
     - 0
     - +17.7 (FF)
     -
     - 0
     - 4,566
   * - r13
     - b9be891
     - qap_part
     - SIGNOFF PASS
     - +68.8
     - 0
     - +12.7 (FF)
     -
     - 0
     - 3,126
   * - r13
     - b9be891
     - qap_tile
     - SIGNOFF PASS
     - +65.2
     - 0
     - +17.7 (FF)
     -
     - 0
     - 4,566
   * - r13
     - b9be891
     - qap_tile_target (ECO)
     - SIGNOFF PASS, release bars
     - +65.2
     - 0
     - +15.4 (FF)
     -
     - 0
     - 4,607
   * - r14
     - 0c8b9fc
     - qap_part
     - GDS (flow only)
     - -130.8
     - -223.5
     - -2.1 (FF)
     -
     - 0
     - 3,180
   * - r14
     - 0c8b9fc
     - qap_tile
     - GDS (flow only)
     - +41.6
     - 0
     - +15.8 (FF)
     -
     - 0
     - 4,829
   * - r16
     - f684648
     - qap_part
     - whole sign-off (failed: record)
     - +28.7
     - 0
     - +12.6 (FF)
     -
     - 0
     - 3,114
   * - r16
     - f684648
     - qap_tile
     - whole sign-off (failed: levels, record)
     - +31.1
     - 0
     - +15.3 (FF)
     -
     - 0
     - 4,680
   * - r16
     - f684648
     - both, flat
     - flat timing
     - +28.1
     - 0
     - +12.6 (FF)
     -
     -
     -
   * - r17
     - 1791bec
     - qap_part
     - SIGNOFF PASS
     - +28.7
     - 0
     - +12.6 (FF)
     -
     - 0
     - 3,114
   * - r17
     - 1791bec
     - qap_tile
     - SIGNOFF PASS
     - +31.1
     - 0
     - +15.3 (FF)
     -
     - 0
     - 4,680
   * - r20
     - 7e3b795
     - qap_part
     - SIGNOFF PASS, release bars
     - +28.7
     - 0
     - +12.6 (FF)
     -
     - 0
     - 3,114
   * - r20
     - 7e3b795
     - qap_tile
     - SIGNOFF PASS, release bars
     - +31.1
     - 0
     - +15.3 (FF)
     -
     - 0
     - 4,680
   * - r21
     - 0762e74
     - qap_part
     - SIGNOFF PASS, with spares
     - +46.0
     - 0
     - +12.6 (FF)
     - 27
     - 0
     - 3,149
   * - r21
     - 0762e74
     - qap_tile
     - SIGNOFF PASS, with spares
     - +29.1
     - 0
     - +17.0 (FF)
     - 13
     - 0
     - 4,836
   * - r21
     - 9dbb1a8
     - qap_part_eco
     - SIGNOFF PASS, ECO rehearsal
     - +47.8
     - 0
     - +12.6 (FF)
     -
     - 0
     - 3,149
   * - r21
     - 9dbb1a8
     - qap_tile_eco
     - SIGNOFF PASS, ECO rehearsal
     - +29.0
     - 0
     - +17.0 (FF)
     -
     - 0
     - 4,836
   * - r22
     - 56611ca
     - qap_part
     - SIGNOFF PASS, release bars
     - +46.0
     - 0
     - +12.6 (FF)
     - 27
     - 0
     - 3,149
   * - r22
     - 56611ca
     - qap_tile
     - SIGNOFF PASS, release bars
     - +29.1
     - 0
     - +17.0 (FF)
     - 13
     - 0
     - 4,836
   * - r23
     - b5d6010
     - qap_tile_frozen (ECO)
     - SIGNOFF PASS, 28 nets rerouted
     - +29.0
     - 0
     - +16.9 (FF)
     -
     - 0
     - 4,836
   * - r24
     - eb7c743
     - qap_part
     - SIGNOFF PASS, release bars
     - +46.0
     - 0
     - +12.6 (FF)
     - 27
     - 0
     - 3,149
   * - r24
     - eb7c743
     - qap_tile_frozen (ECO)
     - SIGNOFF PASS, release bars
     - +29.0
     - 0
     - +16.9 (FF)
     -
     - 0
     - 4,836
   * - r25
     - 0deed18
     - qap_part
     - routed, flow report
     - +18.7
     - 0
     - +12.7 (FF)
     - 35
     - 0
     - 3,166
   * - r25
     - 0deed18
     - qap_tile
     - routed, flat clock check failed (skew 111.4 ps)
     - +11.1
     - 0
     - +6.7 (FF)
     - 36
     - 0
     - 4,825
   * - r25
     - 01487d8
     - qap_tile
     - routed, flow report, flat timing passed
     - +21.1
     - 0
     - +18.4 (FF)
     - 29
     - 0
     - 4,820
   * - r27
     - 82e9334
     - qap_part
     - SIGNOFF PASS, recorded
     - +46.0
     - 0
     - +11.5 (FF)
     - 35
     - 0
     - 3,166
   * - r27
     - 82e9334
     - qap_tile
     - SIGNOFF PASS, recorded
     - +22.6
     - 0
     - +17.7 (FF)
     - 29
     - 0
     - 4,820
   * - r28
     - d15e38b
     - qap_part
     - SIGNOFF PASS, clean build, release bars
     - +46.0
     - 0
     - +11.5 (FF)
     - 35
     - 0
     - 3,166
   * - r28
     - d15e38b
     - qap_tile
     - SIGNOFF PASS, clean build, release bars
     - +23.2
     - 0
     - +14.0 (FF)
     - 35
     - 0
     - 4,856
   * - r29
     - 7618e4d
     - qap_part
     - SIGNOFF PASS, release run, release bars
     - +46.0
     - 0
     - +11.5 (FF)
     - 35
     - 0
     - 3,166
   * - r29
     - 7618e4d
     - qap_tile
     - SIGNOFF PASS, release run, release bars
     - +23.2
     - 0
     - +14.0 (FF)
     - 35
     - 0
     - 4,856
   * - r30
     - 44370e8
     - qap_part
     - SIGNOFF PASS, recorded, release bars
     - +16.9
     - 0
     - +10.2 (FF)
     - 33
     - 0
     - 3,176
   * - r30
     - 44370e8
     - qap_tile
     - SIGNOFF PASS, recorded, release bars
     - +21.2
     - 0
     - +15.6 (FF)
     - 27
     - 0
     - 4,878

Records
-------

- ``r01_first_placement.rst``: first synthesis and placement of both levels at full size.
- ``r03_noise_product.rst``: the tile's noise product, from -74.5 ps to -17.3 ps.
- ``r04_partition_back_end.rst``: the partition's clock tree, routing and GDS.
- ``r05_tile_back_end.rst``: the tile's clock tree across both levels, routing and GDS.
- ``r06_partition_signoff.rst``: the partition's first whole sign-off run.
- ``r07_partition_signoff_pass.rst``: the partition signs off, and again on commit 33fd076 (r08).
- ``r08_tile_signoff.rst``: the tile's first whole sign-off.
- ``r09_tile_fixes.rst``: the tile's fixes, its whole sign-off again, and flat timing across both levels.
- ``r10_closure.rst``: both levels signed off on one commit from an empty build, the thinnest margins, clocks and coupling across the levels, placed size.
- ``r11_release.rst``: release 1.0, the hand-off package, and shift-mode timing of the gated registers.
- ``r12_release.rst``: release 1.1, each memory port clocked by its own access, power before and after, and the cells gained after synthesis by class.
- ``r13_eco.rst``: release 1.2, the stop on a target cost as an ECO on the routed top of 1.1, the frozen check's figures and timing before and after.
- ``r14_baseline_800ps.rst``: release 1.2's RTL at 0.8 ns, placed by class of failing path and routed, the baseline of the 1.25 GHz grade.
- ``r15_bench_800ps.rst``: the bench at the 0.8 ns core clock, its three fixes against release 1.2, and its figures at 0.8 ns and 1.0 ns.
- ``r16_first_pass_800ps.rst``: the first full pass of the 1.25 GHz grade, with the reworked RTL, the budgets at 0.8 ns and the SRAMs clocked ahead of their inputs.
- ``r17_signoff_800ps.rst``: the 1.25 GHz grade signs off on both levels, with the equivalence proofs of the routed netlists and the coupling comparison at 0.8 ns.
- ``r18_scan_out_timing.rst``: why the partition's flow report reads +3.4 ps at ``scan_out[1]`` and the sign-off +28.7 ps, the two timers' reading of the output budget's reference pin, and +10.6 ps counted from the mean arrival.
- ``r19_data_beat_repair.rst``: how the repair and routing take the top's DATA beat class from -57.6 ps placed to +44.5 ps routed at SS, path by path and by kind of change (sizing, Vt, moves, buffers and rebuilt logic, clock, extraction).
- ``r20_release.rst``: release 1.3, the release run with the release bars on both levels, its figures, coverage and the mutant figures of both draws.
- ``r21_spares_signoff.rst``: the base with spare cells signed off and recorded, every figure against r20 with the causes of those that moved, the spare check and its bad case, and the metal-only ECO rehearsal on both levels.
- ``r22_release.rst``: release 1.4, the release run with the release bars on both levels, the figures equal to r21's, flat timing of the rehearsal and the mutant figures.
- ``r23_frozen_eco.rst``: the ``FROZEN`` status bit as a metal-only ECO on the routed top of 1.4: the base checked against release 1.4's manifest, the stage with its held neighbours, the ECO's sign-off and checks, and every figure beside the base's.
- ``r24_release.rst``: release 1.5, the release run with the base check, the release bars on ``qap_part`` and the ECO's top, CI, and the layouts equal to r23's.
- ``r25_base_2_0.rst``: the first build of the 2.0 base, with ``FROZEN`` in the RTL and spares in both clock domains, its clk skew of 111.4 ps across both levels and the two clock steps that brought it to 81.8 ps.
- ``r26_analyses_2_0.rst``: the analyses of r18 and r19 and the assembled extraction repeated on the 2.0 layouts.
- ``r27_record_2_0.rst``: the sign-off record of the 2.0 base, CI timed alone before it, every figure beside release 1.5's with the causes of those that moved, and the cells by class.
- ``r28_clean_build_2_0.rst``: the clean build of 2.0 in a fresh clone, which changed the top's record because r27's top had been placed with the placed partition's views, the fix that builds the top one way, and the release bars.
- ``r29_release_2_0.rst``: release 2.0, the release run with the release bars on both levels and CI, the layouts equal to r28's, and the nets that an ECO can draw again.
- ``r30_reset_mend.rst``: the station's held fields out of reset, the stream ports falling a cycle ahead of their logic's reset and stand-alone hand-off constraints, with the tests that fail on release 2.0, both levels built and signed off again with the release bars, and every figure beside 2.0's.

From r04 on, WNS, TNS and hold are the flow's final report with extracted parasitics and the built clock tree (r06, r12, r13, r16, r17, r20 to r24 and r27 to r30: the sign-off command's own figures), hold at FF, and area includes the tree and the repair buffers. Overflow is the global router's count of tracks over the derated capacity, all on edges that still had free tracks, and DRC is the router's marker count.
