r14: release 1.2's RTL at 0.8 ns, the baseline of the 1.25 GHz grade
======================================================================

We synthesized and placed the folded RTL of release 1.2 at 0.8 ns with no other change, to find what the faster clock breaks and why. The constraints changed only in the period of ``clk`` in ``func``. Port budgets, the outline and the flow are those of release 1.2.

The run
-------

``make place-qap_tile THREADS=8`` on commit 0c8b9fc (the fold with ``clk`` at 800 ps), from an empty build folder. Timing is at SS on the placed database with placement parasitics, ideal clocks, scan flip-flops, clock gates, the 5% derates and 30 ps of setup uncertainty. The classes come from ``flow/common/report_classes.tcl``, which groups the failing endpoints by the register word (or port) at each end of the worst path into each endpoint; ``make place-LEVEL`` now writes them to ``placed_classes.rpt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Cell area (scan size)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold (ps)
   * - ``qap_part``
     - 15,655
     - 2,907.0 um2
     - -166.4
     - -251.7
     - 3
     - +5.4
   * - ``qap_tile`` top
     - 23,059
     - 4,101.9 um2
     - -186.1
     - -25,377.4
     - 412
     - +16.3

Partition classes::

    worst ps endpoints  start word -> end word
      -166.4         1  u_capture.a_site -> scan_out
       -81.4         1  ret_data -> scan_out
        -3.9         1  u_control.stage2 -> u_lanes.g_lane.total

Top classes, the first 20 of 38::

    worst ps endpoints  start word -> end word
      -186.1         6  u_top.u_evaluate.flow_2 -> u_top.u_evaluate.product_3
      -166.0        11  u_top.u_noise.logarithm -> u_top.u_noise.digit_product
      -159.6         9  u_top.u_accept.winner_delta -> u_top.u_cost.cost
      -159.2        24  u_top.u_evaluate.return_data -> u_top.u_evaluate.sum_west_1
      -156.1        64  u_top.u_cooling.temperature -> u_top.u_noise.digit_product
      -153.2        19  u_top.u_noise.pair_low -> u_top.u_noise.noise
      -147.7        11  u_top.u_cooling.temperature -> u_top.u_cooling.partial
      -140.9        17  u_top.u_noise.digit_product -> u_top.u_noise.pair_high
      -130.5        23  u_top.u_evaluate.pair_half_delta -> u_top.u_accept.metric_5
      -128.2        20  u_top.u_noise.digit_product -> u_top.u_noise.pair_low
      -126.2        26  u_top.u_rows.building -> u_top.u_broadcast.bcast_data
      -123.5         2  u_top.u_evaluate.pair_half_delta -> u_top.u_accept.accepted_5
      -120.6         9  u_top.u_evaluate.sum_east_1 -> u_top.u_evaluate.sum_2
      -117.2         7  u_top.u_evaluate.sum_west_1 -> u_top.u_evaluate.sum_2
      -113.8        16  u_top.u_evaluate.return_data -> u_top.u_evaluate.sum_east_1
      -111.7         4  u_top.u_rows.distance_row -> u_top.u_evaluate.product_3
      -104.6         5  load_valid -> u_top.u_load.count
       -98.2        12  u_top.u_noise.state -> u_top.u_noise.logarithm
       -85.9        25  u_top.u_evaluate.product_3 -> u_top.u_evaluate.pair_half_delta
       -66.4         8  u_top.u_broadcast.beat -> u_top.u_broadcast.bcast_data

The rest are the ring of ``cycles``, ``trials``, ``accepts``, ``level_trials`` and ``level_count`` increments in the run controller (-43.5 to -9.0 ps), ``unload_ready`` and the register bank into ``unload_data`` (-40.7 and -46.9 ps), ``load_valid`` into the run controller and the best cost (-12.6 to -10.4 ps), the target comparison (-51.1 ps), and the partitions' ``scan_out`` into the tile's (-39.5 ps).

Diagnosis
---------

The slot sum into ``sum_west_1[31]`` is a ripple chain of 30 majority gates (``MAJx2``) from 144 ps to 864 ps. The slot product into ``product_3[14]`` ends in a ripple of twelve full adders after 300 ps of fan-out buffering. Neither is what synthesis builds for a 32-bit sum that must fit 800 ps. Its log says why::

    Note: [FLOW-040] 23067 cells, 6314 of them registers, area 9711.3; the clock of 800 ps is missed by 192 ps, by an estimate of the layout
    Note: [FLOW-042] the clock is out of reach, so synthesis aims at what is in reach ... other paths may miss by as much as the worst
    Note: [FLOW-046] the latest path runs from u_top.u_noise.logarithm[14]$_DFF_P_/QN to u_top.u_noise.digit_product[209]$_DFF_P_/D

The noise unit's product of the 32-bit temperature with each 3-bit digit of NL is the one path that synthesis cannot fit, so it relaxes the clock for the whole top, and every sum that has time at the relaxed aim becomes a ripple chain. The classes of the top are therefore one cause first and several port paths second. The partition synthesizes within 60 ps of the clock by its own estimate and misses at placement only its ``scan_out`` budget, which leaves 20 ps at 0.8 ns, and a lane sum by 3.9 ps.

As a probe, a copy of the RTL in which each digit's product is a choice among the multiples of T held in registers synthesized with the estimate missing the clock by 12 ps, at the partitions' ``scan_out``, and without the relaxation. The specification's timing plan at 0.8 ns takes that rework and the port budgets from here.

The partition routed at 0.8 ns with the old budgets, as a check of its tree and repair: setup -130.8 ps (``scan_out``), hold -0.4 ps at SS and -2.1 ps at FF, clock insertion 196.0 ps (register files 202.8 ps) and ``ring_clk`` 141.7 ps, hold buffers 3.0% of cell area, SLVT 7.3% (``make final-qap_part``, same commit).

Routed baseline
---------------

``make final-qap_tile THREADS=8`` then took both levels of the same RTL and constraints through the clock tree, routing and the flow's final report, to see what repair makes of the misses. The flow's own reports (``reports/final.rpt`` of each level, timed one corner a session on the final extraction):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Hold buffers
     - SLVT
     - Clock
   * - ``qap_part``
     - -130.8 (``scan_out``)
     - -0.4 / -2.1 (``scan_in`` into a scan input)
     - 18,658
     - 3.0%
     - 7.3%
     - clk 196.0 ps, register files 202.8 ps, ring_clk 141.7 ps
   * - ``qap_tile`` top
     - +41.6
     - +35.7 / +15.8
     - 31,381
     - 5.2%
     - 14.2%
     - clk sinks of both levels 307.3 to 337.4 ps (30.1 ps), ring_clk 357.2 to 369.7 ps

Repair closes the top's 412 placed misses, but at a price against the routed top of release 1.2 (28,827 cells, 5.5% SLVT, 3.8% hold buffers). The partition's only misses are the ``scan_out`` budget and the 0 ps minimum input delay of its scan input.

Two more figures from this routed tile set items of the plan:

- The earliest ``bcast`` or ``scan_in`` arrival at a partition pin at FF is 69.8 ps after the partition's mean register clock, at ``u_part2/bcast_data[25]`` (145.0 ps at SS), from the tile's stage report.
- 1,310 buffers and inverters stand behind the 1,024 write-data pins of the four SRAMs: 676 hold buffers, 386 repair buffers and 248 from synthesis, counted by walking back from each ``wd_in`` pin through buffers and inverters. A hold path into ``u_flow0`` shows the macro's 50 ps library hold against 44.6 ps of clock-to-output at FF, with the macro clocked 12.7 ps after the flip-flop, which two BUFx2 hold buffers cover.

The bench on this RTL at 0.8 ns (``signoff run signoff/qap_tile.toml --only lock,design,bench``) passes every run but ``target_status`` and gives 48,163 workload cycles, 180 for an accepted swap and 45 for a rejected trial.

Not run: sign-off and flat timing on this RTL.
