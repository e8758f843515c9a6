r01: first placement of both levels
===================================

Both levels were synthesized at full size and placed on their own floorplans, with scan flip-flops swapped in after the floorplan and chains stitched by location after global placement. The run was made with ``make place-qap_part place-qap_tile`` on the RTL of the layout-flow commit, 8 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Die (um)
     - Utilization
     - WNS / TNS (ps)
     - Hold (ps)
   * - qap_part
     - 15,327
     - 69.55 x 95.04
     - 53.9% at floorplan, 56.3% placed
     - +27.8 / 0
     - +5.7
   * - qap_tile
     - 21,487
     - 496.8 x 99.36
     - 31.9% of core less macros
     - -74.5 / -1,470.7
     - -1.5

The partition met the clock at placement. The tile's worst path ran inside the top logic:

.. code-block:: none

   Startpoint: u_top.u_noise.product_high[4]
   Endpoint: u_top.u_noise.noise[25]

Synthesis already reported the clock as missed by 10% on this path (an estimate of the layout), and rated it the latest path of the design. The noise product T * NL was split into a 32x5 and a 32x6 partial product, each ending in a carry chain of 37 and 38 bits, and the next stage added them with a 43-bit carry. The fix is in r03.

Not checked in this run: the clock tree, routing, and the shift mode.
