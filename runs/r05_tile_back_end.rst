r05: tile clock tree, routing and GDS
=====================================

The tile went from placement to a merged GDS with ``make final-qap_tile THREADS=6`` in 2 min 44 s, reading the partition's routed views from r04.

Clock tree. The tree builder puts SRAMs and hardened blocks on one macro tree, so the four SRAM clock pins are taken off the clock before the tree and joined to the nearest ungated register leaf net after it, 19 to 26 um away. The builder read the partitions' insertion from their views and drove their pins early by that amount on its own. Without a skew bound, the ring clock reached ``u_part0`` 120 ps before ``u_part1`` and hold repair put buffers into the partitions' ring inputs; with ``-max_skew 40`` the partition pins lie within 4.6 ps of each other and no such buffer is needed.

.. code-block:: none

   clock clk top flops: 5984 pins, mean 306.7 ps, min 299.9 ps, max 330.6 ps
   clock clk qap_part pins: 4 pins, mean 120.0 ps
   clock clk qap_part flops: pin plus 196.7 ps, mean 316.7 ps, min 303.8 ps, max 329.5 ps
   clock clk fakeram7_64x256 pins: 4 pins, mean 328.4 ps
   clock clk all sinks: earliest 299.9 ps, latest 337.9 ps, skew 38.0 ps

The partitions' sinks here are their pin arrival plus their own final report, not flat timing. Every sink lands between 300 and 338 ps at SS, below the 450 ps of the first estimate, because the top's own tree is shorter than planned. That leaves more room below the 600 ps limit, and the specification now gives the built figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS
     - +16.6 / 0 ps
     - +244.2 / 0 ps
   * - hold WNS
     - +48.4 ps
     - +16.7 ps
   * - hold buffers
     - 4,223 cells, 6.2% of cell area
     -
   * - SLVT cells
     - 5.7%
     -
   * - global-route overflow
     - 14 tracks
     -
   * - router markers
     - 0
     -

The worst setup path after routing runs from the ``unload_ready`` port to ``u_top.u_unload.unload_data`` through two or three hold buffers. It read +1.6 ps at global route. A rerun of the tile's placement in this run read -51.7 ps at placement, against -17.3 ps in r03: the placer's result moved with the new configuration, and timing repair after the tree recovered it.

Not checked: flat timing across both levels, the sign-off command's drc on the merged GDS, and static IR drop, which the flow's own analysis reads as 2.06% on VDD and 1.89% on VSS against the top's 2.0% share.
