Cassis-QAP release 1.0
======================

Release 1.0 is the Cassis-QAP tile at full size, signed off at both levels, with the package that chip integration takes. It is commit 72cfb85, tagged ``v1.0``. Its layouts are the same as those of commit 5c3c732, since the later commits change only the hand-off scripts, flat timing in shift mode and the documents.

Contents
--------

- RTL of both levels (``rtl/``), the bit-exact model (``model/``), the self-checking testbench (``tb/``) and the project's own tests (``tests/``).
- Constraints by mode (``constraints/``), the flow's scripts and settings for each level (``flow/``), and the sign-off configuration with the locked limits (``signoff/``).
- The specification, the interface note, the design review, these notes and the integration notes (``doc/``).
- The run table and records (``runs/``).
- The hand-off package, which ``make handoff`` builds and ``doc/handoff_manifest.txt`` lists with each file's size and SHA-256:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``qap_part/``
     - GDS, netlist, SPEF, SDC of each mode, the abstract's LEF, and Liberty at slow, typical and fast
   * - ``qap_tile/``
     - GDS with the partition merged under its four instances, netlist, SPEF, SDC of each mode
   * - ``tables/``
     - the partition budget table and the clock-latency table
   * - ``flat_timing/``
     - for each mode and corner, the summary and the worst 20 setup and 20 hold paths, with paths that cross a partition edge marked

The kit's extraction rules hold one corner, so each level has one SPEF, which every timing corner reads. The GDS streams in the package have every date record set to 1 January 1970, or to ``SOURCE_DATE_EPOCH``, so that two builds of the same layout give the same stream.

Rebuilding
----------

Every view and table rebuilds from a clean checkout with one command, on this machine's tools (see ``tools/README.rst``)::

   make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r11 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4

It builds both levels to GDS, the partition first, writes the hand-off package into ``build/handoff/``, runs the sign-off command on each level, and then runs the project's own checks. ``make handoff HANDOFF_RUN=NAME`` builds the package alone. The release bars are ``signoff run signoff/qap_part.toml --release`` and then ``signoff run signoff/qap_tile.toml --release``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Threads
     - Time
     - Result
   * - r11
     - ``make signoff`` on 72cfb85, fresh clone, empty build folder
     - 8
     - 34 min 58 s
     - SIGNOFF PASS on both levels, 8 of 8 steps, package and tables written
   * - r10
     - ``make signoff`` on 5c3c732, fresh clone, empty build folder
     - 8
     - 29 min 37 s
     - SIGNOFF PASS on both levels, 8 of 8 steps
   * - r10
     - ``signoff run --release`` on both levels, on the layouts of r10 (commit 2ea7a46)
     - 8
     - 20 min 15 s for both
     - SIGNOFF PASS ``qap_part`` (29 passed) and ``qap_tile`` (30 passed)

The figures of the release are those of the README's status table, from r10 and r11.

Open items
----------

The open items and their reasons are listed in the README's status and in the integration notes, section Open items.
