r26: three analyses of release 1.3 repeated on the 2.0 layouts
==============================================================

Releases 1.4 and 1.5 did not repeat three analyses of release 1.3: the output budgets counted from the sign-off's reference register (run record r18), the DATA beat class traced through the repair (run record r19), and one extraction of the assembled tile. We repeated all three on the layouts of commit 01487d8 (run r25), whose checksums were the same before and after the sessions. Nothing in the design or the flow changed. The sessions ran on at most 4 threads, with OpenROAD for r18 and r19 as those records did, and the sign-off's own database, Liberty and extraction for r18.

Output budgets from the reference register
------------------------------------------

The sign-off counts each output budget from a reference register near the mean clock arrival, at its late arrival for setup and its early one for hold. We timed the partition's 67 outputs in mode ``func`` twice at each corner: with the committed constraints, which agreed with the sign-off's own timing within 0.001 ps on every output, and with each output delay counted from the mean clock arrival and no reference pin.

.. code-block:: none

   SS  reference u_capture.slot_terms[60]/CLK               179.680 : 216.551 ps   mean 198.116 ps
   FF  reference u_row_buffer.g_chain[2].pairs[0][21]/CLK   104.809 : 123.680 ps   mean 114.245 ps
   SS max: 67 outputs, reference less mean 18.44 to 18.44 ps; worst scan_out[1] +46.00 by reference, +27.57 by mean
   FF min: 67 outputs, reference less mean 9.44 to 9.44 ps; worst ret_data[44] +40.77 by reference, +31.34 by mean

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r18)
     - 2.0 (layouts of r25)
   * - Budget counted later than from the mean, SS, setup and hold
     - 18.1 ps
     - 18.4 ps
   * - The same at FF
     - not timed
     - 9.4 ps
   * - Worst output setup at SS, from the reference and from the mean
     - ``scan_out[1]`` +28.7 and +10.6 ps
     - ``scan_out[1]`` +46.0 and +27.6 ps
   * - Worst output hold at FF, from the reference and from the mean
     - not timed
     - ``ret_data[44]`` +40.8 and +31.3 ps

Every output meets its budget counted from the mean too, with 27.6 ps of setup at SS and 31.3 ps of hold at FF left.

The DATA beat class through the repair
--------------------------------------

We ran ``scripts/path_repair_compare.tcl`` as record r19 gives it, on the stage databases of the top written as DEF. Its own checks passed, and a second run on 4 threads gave byte-identical reports.

.. code-block:: none

   class before: endpoints 86 worst -35.2 within_bar 11 failing 4
   class after: endpoints 86 worst 58.5 within_bar 0 failing 0
   4 paths: worst -35.2 -> 66.4 ps, mean -20.2 -> 78.7 ps, mean change +98.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r19)
     - 2.0 (layouts of r25)
   * - Class endpoints, failing at placement, SS
     - 84, 16
     - 86, 4 (all from ``beat[6]``)
   * - Worst at placement, and endpoints below -40 ps
     - -57.6 ps, 2
     - -35.2 ps (``bcast_data[79]``), 0
   * - Worst routed, extracted
     - +44.5 ps
     - +58.5 ps
   * - Mean gain of the failing paths, netlist, Vt, sizing
     - +101.0 ps: +8.3, +26.8, +49.6 ps
     - +98.9 ps: +76.4, +43.1, +13.6 ps
   * - Clock tree against ideal clocks, extraction against the estimate
     - -2.4 ps, +9.7 ps
     - -30.3 ps, -2.3 ps

The class now closes mostly by new logic and Vt. On the worst path the repair removed the two buffers after ``beat[6]`` and rebuilt pairs of synthesis cells, some in SLVT. The clock tree costs 30 ps on each of the four paths, since the ``bcast_data`` registers are clocked 56.2 ps before ``beat[6]``. With four paths the split is a small sample.

One extraction of the assembled tile
------------------------------------

``make flat-assembled coupling-compare FLAT_THREADS=4`` placed the four partitions' routed layouts into the top's, extracted it once (106,276 nets, no open) and timed it with the sessions of flat timing.

.. code-block:: none

   session     check    joined assembled   change endpoints
   func_slow   setup      21.6      16.9     -4.7     59670
   func_fast   hold       11.5      11.5      0.0     59640
   shift_slow  setup     543.5     539.0     -4.5     59654

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (layouts of r16)
     - 2.0 (layouts of r25)
   * - Setup, func, SS, joined and assembled
     - 2.5 ps lower assembled
     - +21.6 and +16.9 ps, 4.7 ps lower
   * - Hold, func, FF, joined and assembled
     - +12.6 and +12.4 ps
     - +11.5 and +11.5 ps
   * - Verdicts moved
     - none
     - none

Nets that cross a partition's edge gain 11.6% of capacitance and nets inside a partition 2.4%. The largest losses were 28.3 ps on a ring scan input with 4.7 ns of slack and 19.6 ps on ``u_part3``'s returns into the top, with 444 ps left. Eight nets named in one extraction only were left out of the comparison.

What was not run
----------------

The router's own timer sessions of r18, the modes other than ``func`` there, and flat timing of the DATA beat class were not run. The coupling comparison is not part of ``make signoff``.

On the clean build r28
----------------------

The top of r25 to r27 was placed with the placed partition's views, and the released layouts are those of the clean build r28 (run record r28). The partition is the same in both, so the output budgets above stand. The DATA beat trace and the assembled extraction were made again on r28's top, the same way, on 4 threads, with its checksums equal before and after. r28 reads the routed partition's views at every stage, the placement included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - layouts of r25
     - r28
   * - DATA beat endpoints, failing at placement, worst
     - 84, 16, -57.6 ps
     - 86, 4, -35.2 ps
     - 85, 2, -1.6 ps (``bcast_data[79]``)
   * - DATA beat worst routed, extracted
     - +44.5 ps
     - +58.5 ps
     - +53.0 ps
   * - mean gain of the failing paths, netlist, clock tree
     - +101.0 ps: +8.3, -2.4 ps
     - +98.9 ps: +76.4, -30.3 ps
     - +71.3 ps: +62.6, +4.8 ps
   * - setup func SS, joined and assembled
     - 2.5 ps lower assembled
     - +21.6, +16.9 ps
     - +34.0, +31.6 ps
   * - hold func FF, joined and assembled
     - +12.6, +12.4 ps
     - +11.5, +11.5 ps
     - +10.4, +10.3 ps
   * - verdicts moved by the assembled extraction
     - none
     - none
     - none

On r28 two paths from ``beat[6]`` fail at placement, each by under 2 ps, so the split says little about the repair. The assembled extraction loses 7.0 ps of setup in shift mode at SS, with 478 ps left, and up to 28.6 ps on the ring scan input, with 4.6 ns left. Nets across a partition's edge gain 12.1% of capacitance.

