r09: tile fixes and the flat check
==================================

The failures of r08 were fixed in the tile's flow (commit 560d6c6), and the tile went through the whole sign-off again.

.. list-table::
   :header-rows: 1

   * - Failure in r08
     - Cause
     - Fix
     - After
   * - loops and two drivers at ``scan_out[0]`` and ``scan_out[2]``
     - after scan stitching and port buffering, an internal net kept a port's name
     - a tile hook renames every net that carries a port's name but is not that port's net, after stitching, after the repair that follows the tree, and before the final report
     - structure, equiv and rtl pass
   * - clock-pin slew 68.4 ps at TT on 36 pins
     - the SRAM clock pins (25 fF and up to 26 um of wire) hang on leaf buffers sized for registers
     - those leaves get a 16-drive buffer
     - clocks pass; 54.6 ps worst by the flow's own measure
   * - IR drop 2.89% on VDD at ``u_part3``
     - each partition's 49 mA went down through M6 straps 10.8 um apart
     - M6 and M7 at 5.4 um, M8 and M9 at 10.8 um, same widths and vias
     - 1.12% on VDD and 1.31% on VSS (7.8 and 9.2 mV), against 2.0%
   * - gate-level runs
     - a partition timing check fired before the first reset
     - the checks wait for the reset pin (33fd076)
     - gatesim passes

Two side effects of the flow were found on the way. The flow merged each level's GDS again on every call with a new date in the stream, so the partition's GDS no longer matched its sign-off run; each level now keeps the stream of the first merge of the same inputs. A tile run that started while the partition's run was being redone found no partition verdict, failed its level check, and then computed power and IR drop without the partitions (32.1 mW in place of 169.9 mW). The figure recorded from that run was wrong, and the record was written again from a run that found the partition's verdict.

Flat timing across both levels (``make flat-timing``, 252 s) timed the tile with the four partitions as netlists and their parasitics joined at the instance pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +37.2
     - +27.3
   * - func
     - FF
     - +259.1
     - +9.4
   * - shift
     - SS
     - +686.0
     - +35.0
   * - shift
     - FF
     - +840.9
     - +10.6

The worst hold lies inside ``u_part2`` (+9.4 ps, against +9.6 ps for the partition alone), and the worst hold across a partition edge is +44.4 ps. The clock check in the same session found ``clk`` at 26,776 sinks of both levels between 303.2 and 337.7 ps, 34.4 ps of skew, and each partition's own tree between 180.6 and 198.8 ps. Not covered: coupling between the top's wires and the partitions' wires, since each level was extracted alone.

The tile's whole run on commit 4ada004 (``signoff run signoff/qap_tile.toml -j 8 --record``, 15 min 24 s) ended in ``SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``. The partition's own run on 560d6c6 had passed on the same GDS and RTL, which the level check confirmed.

.. code-block:: none

   figures: synth_cells=22618 die_area_um2=49362 cell_area_um2=5470.9 wire_length_um=3.0845e+05
   power_mw=169.87 period_ns=1 setup_slack_ns=0.037246 hold_slack_ns=0.015989 swap_cycle_margin=4
   note: timed by the project's Liberty views as given, not flat: qap_part
   note: the power of qap_part, fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: not a full proof: 16 of 20480 compare points rest on 20000 random cycles (u_top.u_evaluate.product_3[10] ...)
   note: survivor 21 (all): u_part3.u_memory.g_bank[2].refill_hit stuck at 1
   note: survivor 98 (control): u_part3.u_control.next_owner stuck at 1

The two survivors change only register file reads and row-buffer refills that no output uses; the bench records the reasoning, and no port shows them.
