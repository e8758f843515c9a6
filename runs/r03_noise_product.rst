r03: noise product of the top logic
===================================

In r01 the tile missed the clock by 74.5 ps on the noise product. A first change (r02) kept the two partial products and split their sum over two cycles, with the noise table read one cycle earlier from the stepped generator state, so that the noise stayed aligned with the delta. The worst path then moved into the partial product itself:

.. code-block:: none

   Startpoint: u_top.u_noise.logarithm[19]
   Endpoint: u_top.u_noise.product_high[73]
   slack (VIOLATED)  -55.11

The second change forms T * NL from four 3-bit digits of NL (four 32x3 products), adds them in pairs in the next cycle and sums the pairs in the third. Each stage now holds one short multiply or one carry chain. The noise values are unchanged, which the top's unit bench confirmed on every model case.

.. list-table::
   :header-rows: 1

   * - Run
     - Noise product
     - Tile WNS (ps)
     - Tile TNS (ps)
     - Synthesis estimate
   * - r01
     - two partial products, one add
     - -74.5
     - -1,470.7
     - missed by 10%
   * - r02
     - two partial products, add in two halves
     - -55.1
     - -1,279.6
     -
   * - r03
     - four digit products, two adds
     - -17.3
     - -79.3
     - missed by 2.3%

The remaining paths of r03 are a 32-bit add from the return registers (-15.3 ps), which synthesis built as a ripple of majority gates, and the cooling product (-14.0 ps). Both lie inside 5% of the period at placement, before the clock tree and timing repair, so the RTL was left as it is.
