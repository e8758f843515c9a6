r30: resets at the crossing and the stream ports, and stand-alone hand-off constraints
======================================================================================

Release 2.0 had three faults, each shown by an input before the mend.

- A core reset met a register read. With ``clk`` at 2.5 to 5 ns, the register bank served a read of ``ID``, the acknowledge toggled, and then the core half of the ring station cleared its held answer on the synchronized core reset. The ring half, which had not yet seen that reset, took the acknowledge and sent DONE with 0x00000000.
- A ring reset met a write. With ``clk`` at 8 ns, the first ``ring_clk`` edge of the reset cleared the held write flag, address and data, and the core half took the request 250 ps later with write 0 and address 0.
- ``load_ready`` and ``unload_valid`` were registers reset on the same edge as the stream logic behind them, so the router could move a beat at the edge at which that logic took its reset.

The hand-off constraints also sourced the sign-off installation, so their read stopped on a machine without it, before any port delay was set.

Fix
---

- The held write flag, address and write data, and the held answer, take no reset (commit e06591d). Each changes only when an access starts or is served, and only a toggle makes the far side take it.
- ``load_ready`` and ``unload_valid`` are their registers gated by the synchronized core reset, so both fall a cycle before the edge at which the stream logic takes the reset. Release timing is unchanged.
- ``make handoff`` writes each level's functional and shift constraints as OpenROAD holds them on the routed level, with every reference pin named. It reads them back with the installation hidden (commit 44370e8).

The tests that fail on release 2.0's RTL and pass on the mended RTL are the ring station unit bench's reset sweeps (7e1248e) and the tile's reset ports bench (6246783). CI runs both. The hand-off check fails on the project's own tile constraints and on a view without the ``unload_valid`` output delay. ``make signoff`` runs that bad case too.

.. code-block:: none

   clk 8 ns:   ERROR access to 00 (write 0) does not match claim 15, 85 (write 1)          (ring station bench, 2.0 station)
   clk 5 ns:   ERROR claim 96 data word 2 is 0000, expected 0007                          (ring station bench, 2.0 station)
   swept ID read, clk 2.5 ns, top, rst_n falling in clk cycle 15 of the read: came back DONE with 0x00000000
   edge 136: load beat 3 offered and load_ready 1 at an edge at which the top takes its reset (reset ports bench, 2.0 RTL)

The run
-------

In a fresh clone of commit 44370e8 with the lock folder beside it and an empty build folder. For about ten minutes of the run, other sessions of up to 4 threads shared the machine::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r30 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4
   signoff run signoff/qap_part.toml --release -j 7 --out build/release/qap_part
   signoff run signoff/qap_tile.toml --release -j 7 --out build/release/qap_tile

``make signoff`` passed 18 of 18 steps in 80 min 29 s, including the build. The new step ``handoff_sdc_bad`` came last. The four sign-off runs ended::

   SIGNOFF PASS qap_part
   SIGNOFF PASS qap_tile
   SIGNOFF PASS qap_part_eco
   SIGNOFF PASS qap_tile_eco

The record rewrote the rows of ``runs/signoff.csv`` for cell area, slack, power, synthesized cells and wire length of all four configurations, and the tile's timed endpoints. The release bars then ran side by side on 7 threads each::

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A build of the same RTL in the working tree before the run gave netlists of both levels with the same SHA-256 as r30's. The timing figures of sign-off's timing group on that build are r30's.

The hand-off check passed on the four views::

   PASS sdc qap_part_func: read without the sign-off installation, every port delay set, 66 worst slacks within 0.0000 ps of the project's constraints and 18 groups without a path under both

The other three lines read the same, with their own counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r28, r29)
     - r30
   * - setup at SS, partition, tile and flat
     - +46.0, +23.2, +34.0 ps
     - +16.9, +21.2, +16.9 ps
   * - hold at FF, partition, tile and flat
     - +11.5, +14.0, +10.4 ps
     - +10.2, +15.6, +10.2 ps
   * - clk insertion and skew across both levels, SS
     - 364.0, 85.0 ps
     - 335.7, 70.7 ps
   * - ring_clk insertion and skew across both levels, SS
     - 408.8, 21.3 ps
     - 388.9, 12.4 ps
   * - partition clk and ring_clk insertion, own sign-off, mean at SS
     - 198.1, 164.0 ps
     - 195.2, 164.2 ps
   * - synthesized cells, partition and top
     - 15,303, 23,213
     - 15,354, 23,409
   * - standard-cell area, partition and top
     - 3,165.9, 4,856.1 um2
     - 3,175.6, 4,877.5 um2
   * - hold buffers, SLVT share, partition
     - 2.0%, 9.1%
     - 2.5%, 4.3%
   * - hold buffers, SLVT share, top
     - 4.7%, 8.8%
     - 5.3%, 9.2%
   * - power on the workload, partition and tile (estimates)
     - 29.83, 142.52 mW
     - 29.75, 142.32 mW
   * - static IR drop, partition and tile (estimates)
     - 0.47%, 1.14%
     - 0.30%, 1.14%
   * - spare area, partition and top
     - 1.92%, 2.87% (8 ring clusters)
     - 1.91%, 2.84% (7 ring clusters)
   * - spare reach, clk and ring_clk
     - partition 16.2, 14.6 um, top 15.7, 15.3 um
     - partition 15.7, 13.6 um, top 15.8, 14.7 um
   * - chains
     - 3,407 or 3,408, ring 1,515
     - 3,407 or 3,408, ring 1,513
   * - workload, swap, reject and latency cycles
     - 48,163, 180, 45, 9
     - the same
   * - mutants at the release bar, partition and tile
     - 100% and 95%, 96.7% and 95%
     - 100% and 95%, 96.7% and 90%

The partition's worst setup path now ends in the lanes' product registers: ``u_lanes.flow[1]`` through 54 fanouts to ``u_lanes.g_lane[2].product[16]``, +16.9 ps. Its launch comes from the load gate's branch at 214.5 ps and its capture from the first stage gate's branch at 178.6 ps. Nothing in that logic changed. The RTL change moved the placement, and the repair closed the class with less margin than in 2.0. The flow's own final report of the partition reads -9.3 ps at ``scan_out[1]``. As run record r18 explains, the flow and the sign-off choose different reference registers for the output budget. The sign-off gives that port +19.5 ps.

The top's ring cover takes seven clusters, against eight on 2.0's placement, so the ring chain is two flip-flops shorter. The clk skew fell because the top's latest register arrives 28.3 ps earlier, while the earliest SRAM clock pin arrives 14.0 ps earlier. No SRAM clock gate took a pad buffer.

Mutants
-------

The tile's draw has a new control survivor, 105. It sets ``acknowledge_last`` to 1 in ``acknowledge_arrived`` of ``u_part0.u_station``, so that the ring half takes the held answer in every cycle in which the synchronized acknowledge is low. The held answer changes only together with an acknowledge toggle, and a new access starts only after the served header has left. The answer on the ring is therefore the same in every case. The ring station unit bench, with all its reset sweeps, passes with the mutant in place. The mutant note gives the argument. The partition's survivor is 97, the same change as 2.0's 96 under a new number.

ECO reach
---------

``scripts/eco_net_layers.py`` on r30's routed DEFs:

.. code-block:: none

   qap_part   register D       nets   5400  above M4    383 ( 7.1%)  on M4    621  unrouted 0
              register output  nets   5479  above M4    501 ( 9.1%)  on M4   1565  unrouted 0
              spare tie        nets     64  above M4      1 ( 1.6%)  on M4     34  unrouted 0
   qap_tile   register D       nets   5930  above M4    912 (15.4%)  on M4    824  unrouted 0
              register output  nets   6454  above M4   1032 (16.0%)  on M4   1871  unrouted 0
              spare tie        nets    146  above M4      0 ( 0.0%)  on M4     42  unrouted 0

The partition's ``spare_2_low`` reaches M5, where every tie net of 2.0 stayed on M4 or below.

Not run
-------

- The assembled-tile extraction of run record r26, the count of cells behind the SRAM write-data pins and the count of top nets over the partitions were not made again, so the integration notes keep those figures from r28.
- The second mutant draws of both levels were not repeated.
- The check reads the views back in OpenROAD. The partition's and the tile's functional views were also read once by hand in OpenSTA, before this run, on the same layouts. No other timer has read them.
