r07: the partition signs off
============================

``signoff run signoff/qap_part.toml -j 8 --record`` ran on commit 9c7704c, on the routed partition of r04, in 7 min 57 s, and ended in ``SIGNOFF PASS qap_part``. It wrote the partition's figures to ``runs/signoff.csv``.

.. code-block:: none

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup slack, func SS
     - +50.3 ps
     - 0
   * - hold slack, func FF / SS
     - +9.4 / +27.3 ps
     - 0
   * - clk insertion at SS (mean)
     - 195.3 ps
     - 200 ps within 25 ps
   * - ring_clk insertion at SS (mean)
     - 139.0 ps
     - 150 ps
   * - clock skew / port skew
     - 17.8 / 3.8 ps
     -
   * - static IR drop
     - 0.31% (2.2 mV)
     - 1.0%
   * - power on the workload
     - 34.4 mW, of which 30.2 mW in the register files
     -
   * - lines and branches covered
     - 100% and 100%
     - 90%
   * - mutants caught
     - 100% of 30, 90% of 20 in control
     - 85% and 70%

What the command states it left out or estimated, from its notes:

- The register files are black boxes in drc and lvs, taken as their LEF pins, and paths through them rest on their typical-only views with a 10% derate.
- ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted.
- The drc deck ran on 36 of the die's 80 windows, and 13,631 markers in 11 rules that stock blocks break too were not judged.
- The rtl check rests 87 of 17,103 compare points, the lanes' products, on 20,000 random cycles.
- Crossings are checked for structure only. Gray coding, pulse widths and data stability are the bench's.
- The power of the register files is what ``power.macro_mw`` states, so power and IR drop are estimates.
- Two mutants survived, both in control logic: a held address of the ring station that follows later words (107) and the reset value of ``finalize_site`` (96).

The bench then gained the checks that catch 107, and a partition timing check in the RTL now waits for the reset pin. The whole run was repeated on commit 33fd076 (``signoff run signoff/qap_part.toml -j 6 --record``, 9 min 45 s) and again ended in ``SIGNOFF PASS qap_part``, with the same figures and ``finalize_site`` (96) as the only survivor. Its reset value only moves the site chain during and right after a reset, and the first build sweep rewrites all 16 entries, so no port shows it.
