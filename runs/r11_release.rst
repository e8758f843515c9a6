r11: release 1.0 and the hand-off package
==========================================

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r11 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` ran on commit 72cfb85 in a fresh clone with an empty build folder, in 34 min 58 s. It built both levels to GDS, wrote the hand-off package (views, budget and clock-latency tables, flat timing reports and manifest), ran the sign-off command on each level with ``--record``, and then the project's own checks::

   SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing
   PASS scan_shift
   PASS reset_unknowns
   PASS latency
   PASS cell_mix
   PASS cell_mix_bad

Every recorded figure equals that of r10 (setup +67.9 ps and hold +13.9 ps in the partition, setup +61.8 ps and hold +16.3 ps in the tile), so the record was not rewritten. Flat timing now reads hold in shift mode at +37.0 ps (SS) and +13.9 ps (FF).

The release bars ran on the layouts of r10 (commit 2ea7a46, same RTL, constraints and flow), ``signoff run signoff/qap_part.toml --release -j 8`` and then the tile's, in 20 min 15 s for both::

   SIGNOFF PASS qap_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS qap_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run of the partition ended in FAIL on the record check alone, because its clone still held the record of r09 (wire length 105,127 um against 112,988 um recorded). It passed once the record of r10 was in place.

Package
-------

The GDS streams are written with every date record set to one time, so the partition's stream of r11 has the same SHA-256 as that of r10 (74a8a46a...). The tables and the flat timing index name run r11 and commit 72cfb85, and ``doc/handoff/`` holds copies of them.

Shift mode
----------

The budget table showed that in shift mode no partition scan port, and 64 of the 65 return bits, had a timed path. The test enable of every clock gate is ``scan_en``, and a gate whose test enable is held at 1 passes no rising edge in the timing sessions, so every register behind a gate went unclocked. Flat timing in shift mode had listed 38,463 unconstrained endpoints. Flat timing and the budget sessions now move the value of ``scan_en`` from the port to the scan flip-flops' SE pins, so the gates pass the clock. Shift then has 86 unconstrained endpoints, and its hold at FF is +13.9 ps, as in func. The sign-off command times these registers on its own.

Not checked
-----------

- The release bars did not run on the layouts of r11. They ran on those of r10, which come from the same inputs.
- The budget table's top side in shift mode uses the partition's functional abstract, the only one written.
