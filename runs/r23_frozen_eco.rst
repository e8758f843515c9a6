r23: the ``FROZEN`` status bit by a metal-only ECO on the 1.4 spares
====================================================================

Release 1.5 adds ``STATUS`` bit 3, ``FROZEN``, to the routed top of release 1.4 by a metal-only ECO on the top's spare cells (specification, sections Frozen anneal and Frozen status bit). This run rebuilds the 1.4 base, builds and signs off the ECO, and records its figures in ``runs/signoff.csv``.

The base
--------

The base was built from the locked flow, design descriptions and synthesis and router command lines at 8 threads (``make final-qap_tile abstract-qap_part-routed THREADS=8``, 5 min 42 s). ``make base-check`` found every view that release 1.4's hand-off manifest lists equal to it::

    equal qap_part/qap_part.gds e3eefb7b24f7
    ...
    equal qap_tile/qap_tile.lef 6bdaf805dea7
    PASS base: 11 views equal those of the manifest

Its bad cases fail as they must: at 4 threads (``FAIL base: built on 4 threads, the release's run used 8``) and on a netlist cut short.

The ECO
-------

The plan was written into the specification before the stage, from the 1.4 netlist: two spare flip-flops of cluster 21 hold ``level_quiet`` and ``frozen`` as complements, ten spare gates of the same cluster form their next states from registered stand-ins, and two gates of cluster 25 add ``frozen`` to bit 3 of the station's read data when STATUS is read. The nets that the plan taps were found by evaluating the cones of the 1.4 netlist over random register states, and the RTL patch was written from the plan term for term. The independent review of the plan found the function sound in every case it worked and six faults in the documents and the stage (design review, rows X6 to X11), which were fixed before this run.

The stage (``eco/frozen.tcl`` with the pin list ``eco/frozen.eco``) reported::

    patch frozen.eco: 42 pin connections
    changed nets: 28 (12 new)
    held nets: 9113 with wires within 10 um of the changed nets' pins
    routed: spare_21_sdf0/D setup 469.1 ps, hold 46.3 ps
    routed: spare_21_sdf1/D setup 268.5 ps, hold 49.3 ps
    routed: u_top.u_station.core_read_data[3]$_SDFFE_PP0P_/D setup 124.8 ps, hold 58.5 ps

The stage takes 7.4 s on 8 threads with 1.2 GB at its peak, of which detailed routing takes 1.6 s, and the flow's final report and GDS merge 17 s more.

A first build of the stage let the router route the changed nets among the others as they were. It moved the wires of three neighbouring nets to make room, over M5 and M6, and the stream comparison then showed M5, V4, V5 and M6 changed (``net1201``, ``net754``, ``net8309``). The stage now holds every other net with wires within 10 um of a changed net's pins as fixed special wires while it routes, and puts the wires back afterwards. After that, exactly the 28 planned nets differ from the base::

    28 of 31922 nets routed differently: _06217_ _06353_ _06354_ _06421_ _06423_ _08249_ _13736_ _14586_ _14658_ _14698_ eco_anneal_active ... spare_25_high spare_25_low
    46 layers compared, 6 differ: M2 0.779 um2, V1 0.031 um2, V2 0.061 um2, M3 2.115 um2, V3 0.055 um2, M4 2.995 um2

The stage first reported its routed timing from the parasitics that it had read at the start, so that the routed figures equalled the estimate without wires (design review, row X7). It now writes its own extraction and reads it again, and the figures above equal those of the final extraction.

Sign-off and checks
-------------------

A first attempt at this run, ``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r23`` on 59df164, failed its ``signoff_qap_tile`` step::

    fail target/clk: 10 ns (at most 0.8), the shortest period of any mode, against the design's target_ns
    fail unmatched: 2 tighter limits bind nothing ... [[timing.clock]] func matches no mode, [[timing.port]] func matches no mode
    SIGNOFF FAIL qap_tile (not signed off): 23 passed; failed: crossings, power, ir, sdc, constrained, goals

Moving the design and the extra benches out of the top's common sign-off file had cut the lines of its functional mode, so the base was timed in ``shift`` alone. The run was stopped, the figures that it had written were not kept, and b5d6010 restores the mode. The ECO's sign-off run below followed on that commit, and the release run r24 repeats every step of ``make signoff``.


``signoff run signoff/qap_tile_frozen.toml --record -j 8`` on b5d6010 took 1,350 s and ended::

    PASS  frozen       15 of 15 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 1343 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=142.28 period_ns=0.8 setup_slack_ns=0.029027 hold_slack_ns=0.016929 timed_endpoints=29248 ...
    SIGNOFF PASS qap_tile_frozen: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen table holds with ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at 28, the plan's count. The mutant draw of the patched RTL gives 96.7% of all and 95.0% of control mutants by the design's own bench, with the survivors of release 1.4, 21 and 98, and none in the new logic, since no drawn mutant fell there. Coverage is 99.9% of branches. The project's own checks of the ECO, each run in this build:

- equivalence of the routed ECO netlist with the patched RTL: EQUIVALENT, after the spares take the names that synthesis gave their registers (a first attempt with the RTL names alone ended undecided, since the checker could not follow the synthesis stages into the netlist);
- flat timing and the clock check with the ECO's top and the 1.4 partition in all four places: PASS;
- scan shift through all nine chains of the ECO's netlist: PASS;
- four-state reset test on the patched RTL and the ECO's netlist, ``FROZEN`` known and 0 after reset with every control output: PASS, and the check fails when pointed at an unused spare flip-flop, which reads 1;
- latency on the patched RTL: 9 cycles, since the latency bench reads the RTL's own signals;
- the spare check on the ECO's layout with the pin list as used cells: 64 complete clusters, 2.69% of area, reach 26.8 um with 225 registers beyond 20 um (specification, section Spares left); its six bad pin lists fail for their own reasons;
- the model's 59 tests in the patched copy, and the patched bench's twelve runs in 21.1 s.

The base against the ECO
------------------------

Sign-off figures are the sign-off command's (``qap_tile`` of run r21, whose layout the base is, against ``qap_tile_frozen``). Flat timing is the project's, with the same partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (1.4)
     - ECO (1.5)
   * - setup at SS, ``func``
     - +29.1 ps
     - +29.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +17.0 ps
     - +16.9 ps
   * - flat timing, ``func``: setup at SS, hold at SS, setup at FF, hold at FF
     - +28.1, +34.2, +163.0, +9.5 ps
     - +28.3, +34.4, +162.3, +8.7 ps
   * - flat timing, ``shift``: setup at SS, hold at SS, setup at FF, hold at FF
     - +430.5, +36.6, +627.2, +12.6 ps
     - +430.5, +36.7, +627.2, +12.6 ps
   * - clk insertion and skew across both levels, flat
     - 340.2 ps, 65.8 ps
     - 340.2 ps, 65.9 ps
   * - ring_clk insertion and skew across both levels, flat
     - 399.4 ps, 12.3 ps
     - 399.4 ps, 12.3 ps
   * - power on the workload (estimate)
     - 142.28 mW
     - 142.28 mW
   * - static IR drop, worst rail (estimate)
     - 1.14%
     - 1.14%
   * - DRC, the kit's deck
     - 0
     - 0
   * - timed endpoints, wire length
     - 29,244, 317,129 um
     - 29,248, 317,298 um
   * - nets rerouted, cells changed
     -
     - 28, none
   * - masks that changed
     -
     - V1, M2, V2, M3, V3, M4
   * - stage run time
     -
     - 7.4 s, and 17 s for the final report and GDS merge

The layouts of the two are the same but for 28 nets, and the tile's setup and hold move by 0.1 ps, flat timing by under 1 ps and the power by under 0.01 mW. These moves are not run-to-run noise, since a run at a fixed thread count repeats exactly. They come from the coupling that the 28 new nets add to their neighbours in the extraction. The worst hold path at FF is the same in both, from ``load_valid`` into ``u_top.u_cooling.partial[23]`` beside cluster 21, and loses 0.8 ps. The power is the same to 0.01 mW, since the spare flip-flops' clock pins toggled in 1.4 too and the new gates switch at most a few times a trial.

Not run
-------

No mutant of the sign-off's draws fell in the new logic. The bench's own targeted mutants of the new logic (the set one cycle late, CLEAR winning over a set, each term of the set dropped, START or CLEAR not clearing, a target stop setting the bit, the bit visible one cycle early) were caught by the patched runs, and three that no port shows survived them: START clearing at its own edge, a core reset not clearing the bit, and a run without trials setting it, each of which ``first_trial`` makes invisible. The analyses of run records r18 and r19 and the coupling comparison were not repeated.
