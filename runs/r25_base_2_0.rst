r25: the first build of the 2.0 base, and the top's clock skew
==============================================================

Run r25 built both levels from a clean build folder on commit 0deed18, with ``FROZEN`` in the RTL and the spare clusters of both clock domains (``make final-qap_tile abstract-qap_part-routed THREADS=8``, 5 min). Both levels routed with no router markers and no limit violation. The partition met every figure that its flow report gives. Flat timing of the top failed its clock check:

.. code-block:: none

   clock clk: port arrival 0.0 ps, insertion counted from it
     top      flop    6291 pins  min  313.2  max  365.3  mean  334.4 ps
     top      macro      4 pins  min  254.0  max  283.8  mean  275.2 ps
     all      sinks  27295 pins  min  254.0  max  365.3  mean  324.1 ps, skew 111.4 ps
   FAIL clk: skew 111.4 ps over 100 ps

Cause
-----

Both ends of the spread were the top's. The partitions' registers lay between 309.6 and 333.0 ps.

- The early end was an SRAM. After the tree, each SRAM's clock gate climbs the tree until the macro is clocked 40 ps ahead of the top's mean register arrival. ``u_top.u_flow1.u_macro`` needed a third level, and that level took it from about 300 ps to 267 ps at the clock tree stage and to 254.0 ps routed, 80 ps ahead of the mean. ``u_top.u_dist1.u_macro`` climbed four levels.
- The late end was the east channel. Leaves that drive the channel's spares and the ``u_evaluate.return_data`` registers came out up to 31 ps behind the mean, at the end of a chain of BUFx4 levels (``clkbuf_leaf_62_clk`` at 365.8 ps). The top's registers spread over 53.1 ps, against 27.2 ps in release 1.5. When the tree was built, before the steps that follow it, only one leaf lay more than 15 ps behind the mean (the first step of the fix reports it). The late end therefore grew in the steps after the tree, which points to the SRAM gates' climb, since each level puts a gate's load on a higher net of the tree.

Fix
---

Commit 01487d8 adds two steps after the tree, both on buffers alone, so that the clock's sense is kept.

- A leaf whose top registers arrive more than 15 ps after the mean takes its input one tree level higher, unless that puts them more than 15 ps ahead of it (``flow/qap_tile/late_leaves.tcl``). In the rebuilt tree one leaf of 16 registers moved, from 351.0 to 332.0 ps.
- An SRAM gate whose climb overshot the 40 ps lead by more than 15 ps takes a BUFx4 pad ahead of it, as long as the lead stays met (``flow/qap_tile/sram_clock.tcl``). Both distance SRAMs took a pad. The flow SRAMs climbed three levels and a pad would have taken them under 40 ps, so they kept none.

.. code-block:: none

   [INFO FLW-0941] Late leaves against the top's mean register arrival of 336.0 ps at SS: clkbuf_leaf_121_clk 1 levels, 16 registers, 351.0 to 332.0 ps
   [INFO FLW-0940] SRAM clocks against the top's mean register arrival of 336.0 ps at SS: u_top.u_dist0.u_macro 3 levels, 1 pads, 343.6 to 296.0 ps; u_top.u_dist1.u_macro 3 levels, 1 pads, 338.6 to 293.0 ps; u_top.u_flow0.u_macro 3 levels, 0 pads, 342.2 to 276.6 ps; u_top.u_flow1.u_macro 3 levels, 0 pads, 348.9 to 289.2 ps

A pad of BUFx2 was tried as well, for a finer step. It gave the flow SRAMs no pad either, took the distance SRAMs later, and left the top's setup at +3.2 ps in the flow's report, so the BUFx4 was kept. Rebuilt from the tree twice at 8 threads, the top's final report was the same line for line.

Results
-------

Figures from the flow's final report and from ``make flat-timing`` (4 threads) on each build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0deed18
     - 01487d8
     - Release 1.5
   * - clk skew across both levels, flat, SS
     - 111.4 ps (FAIL)
     - 81.8 ps
     - 65.9 ps
   * - top registers' clk spread, SS
     - 53.1 ps
     - 24.9 ps
     - 27.2 ps
   * - earliest SRAM clock, flat
     - 254.0 ps
     - 262.3 ps
     - 
   * - flat setup func, SS
     - +22.9 ps
     - +21.6 ps
     - +28.3 ps
   * - flat hold func, FF
     - +0.9 ps
     - +11.5 ps
     - +8.7 ps
   * - top setup SS, flow report
     - +11.1 ps
     - +21.1 ps
     - +28.2 ps
   * - top hold FF, flow report
     - +6.7 ps
     - +18.4 ps
     - 
   * - top hold buffers
     - 4.8%
     - 4.0%
     - 4.5%

The earliest sink is now ``u_top.u_flow0.u_macro``, 61 ps ahead of the top's mean, where the intended lead is 40 ps. The rest of the skew is the partitions' and the top's register spread.

Spares
------

The spare check on the routed levels of 01487d8 passed both domains (``make signoff``'s ``spares`` step, run alone):

.. code-block:: none

   qap_part: ring_clk clusters 3 complete of 3, 27 cells, 3.6 um2, 0.11%
   qap_part: spare area 1.92% of 3,165.9 um2 of standard cells (1 to 3)
   qap_part: clk reach 16.2 um at u_row_buffer.g_chain[2].pairs[3][34]$_DFF_P_ (at most 20)
   qap_part: ring_clk reach 14.6 um at u_station.reply_data[31]$_SDFFE_PP0P_ (at most 20)
   qap_tile: ring_clk clusters 8 complete of 8, 72 cells, 9.7 um2, 0.20%
   qap_tile: spare area 2.90% of 4,820.3 um2 of standard cells (1 to 3)
   qap_tile: clk reach 15.9 um at u_top.u_permutation.best_permutation[123]$_DFF_P_ (at most 20)
   qap_tile: ring_clk reach 15.6 um at u_top.u_station.line_data[26]$_DFF_P_ (at most 20)

The top's spare area is 0.10 points under its 3% bar.

Note added after run r28
------------------------

The rebuilds of this record started again from the top's placement, which then read the placed partition's views, while a build from an empty folder builds the top again from synthesis with the routed partition's views (run record r28). The figures of commit 01487d8 above are those of the first kind. The clean build of the same steps, run r28, gave 85.0 ps of clk skew across both levels, flat setup +34.0 ps at SS and hold +10.4 ps at FF, with no late leaf found at the tree and one pad on a flow SRAM.

