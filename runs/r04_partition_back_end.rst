r04: partition clock tree, routing and GDS
==========================================

The placed partition of r03 went through the clock tree, timing repair, routing, fill and GDS with ``make final-qap_part THREADS=8``, about 45 s from the tree to GDS.

Clock tree. The stock tree reached about 245 ps of ``clk`` insertion at SS. Built from low-Vt buffers it reached 204 ps, and a hook after the tree adds buffers at each clock's root until the mean arrival is within half a buffer of its budget. The register files' clock pins land with the flops.

.. code-block:: none

   clock clk flops: 5184 pins, mean 196.7 ps, min 187.4 ps, max 205.7 ps, budget 200 ps
   clock clk macros: 8 pins, mean 197.0 ps, min 194.9 ps, max 199.8 ps, budget 200 ps
   clock ring_clk flops: 295 pins, mean 139.7 ps, min 138.5 ps, max 140.8 ps, budget 150 ps

Constraints. Every stage after the tree reads the project's constraints again with the tree marked as built, so that repair sees the derates and the port delays count from the built tree.

Routing. The first route left 5 markers at one register file's pin, where a via landed over the end of the macro's own M4 supply stripe. M5 is now kept off a 0.6 um band along each register file's pin edge, and the route is clean.

Ports. The sign-off command's electrical check found ``scan_in[1]`` and ``scan_ring_out`` without a buffer after stitching, and ``scan_in[1]`` missed hold by 1.3 ps at SS. The hook after the tree buffers every port that stitching left bare.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS / TNS
     - +37.3 / 0 ps
     - +139.0 / 0 ps
   * - hold WNS
     - +28.1 ps
     - +9.6 ps
   * - hold buffers
     - 1,919 cells, 4.6% of cell area
     -
   * - SLVT cells
     - 2.4%
     -
   * - router markers
     - 0
     -

Slow, typical and fast views of the routed partition were written, each in a session with one corner loaded, from constraints without ``set_driving_cell``. A full rerun gave a byte-identical final DEF. Not checked here: flat timing of the tile with the partition's parasitics, where hold inside a block can read a few ps worse than alone, and the FF hold of 9.6 ps is the thinnest figure.
