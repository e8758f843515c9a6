r17: the 1.25 GHz grade signs off
=================================

The first full pass (r16) passed every check of the design and failed only the sign-off's ``record`` check, whose figures were still release 1.2's, and the tile's ``levels`` check that follows the partition's verdict. We ran the same pass again with ``--record``, so that the run writes its figures to ``runs/signoff.csv``, and with the lock folder beside the clone, so that the lock check applies.

The run
-------

``make signoff SIGNOFF_FLAGS=--record HANDOFF_RUN=r17 THREADS=8 SIGNOFF_JOBS=8 FLAT_THREADS=4`` on commit 1791bec in a fresh clone with an empty build folder, 2,373 s on 8 threads. Its RTL is that of the freeze (7b85a68), and its design, constraints and flow are those of r16. Every figure equals r16's, to the last digit that the reports give::

    PASS handoff
    PASS signoff_qap_part     SIGNOFF PASS qap_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS signoff_qap_tile     SIGNOFF PASS qap_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS flat_timing
    PASS scan_shift
    PASS reset_unknowns
    PASS latency
    PASS cell_mix
    PASS cell_mix_bad
    9 passed, 0 failed

``record`` does not apply to a run that writes the figures (``20 figures were written to runs/signoff.csv, not compared``). The figures of the configuration of release 1.2's ECO, which is no longer on the main line, were taken out of ``runs/signoff.csv``.

After the run, the routed netlists of both levels were proved equal to the RTL on the same build, the tile with its partitions as black boxes (``make equivalence-qap_part-final equivalence-qap_tile-final``, both ``EQUIVALENT (exit 0)``). The sign-off's own comparison of RTL and synthesis leaves 88 product bits of the partition's lanes and 13 of the top's slot products resting on 20,000 random cycles, and these proofs cover them. ``make signoff`` runs them as its step ``equivalence`` from commit 5a962b9 on, after this run.

Figures
-------

The figures are r16's, given in that record's table. In brief, at 0.8 ns:

- Setup at SS by the sign-off: partition +28.7 ps, tile +31.1 ps. Flat across both levels +28.1 ps.
- Hold at FF: partition +12.6 ps, tile +15.3 ps, flat +12.6 ps in both modes.
- Power on the workload: 29.61 mW and 141.33 mW, against the grade's goals of 35.6 mW and 171 mW (estimates).
- Workload time 38,530.4 ns, against 39,800 ns.
- clk insertion and skew across both levels 349.3 ps and 75.5 ps, ring_clk 363.6 ps and 10.6 ps.
- Mutants: partition 100% and 100%, tile 96.7% and 95% by the design's own benches, with the tile's survivors 21 and 98 as before (``tb/mutants.rst``).

Coupling across the levels
--------------------------

``make flat-assembled coupling-compare`` ran on the build of r16 (the same layouts), with one extraction of the assembled tile against the extractions joined at the partition pins. No verdict moves::

    session     check    joined assembled   change endpoints
    func_slow   setup      28.1      25.6     -2.5     59260
    func_fast   hold       12.6      12.4     -0.2     59230
    shift_fast  hold       12.6      12.4     -0.2     59224

The largest change among setup endpoints is -25.4 ps, on ring paths with 4.6 ns of slack, and -18.0 ps on the returns of ``u_part3`` into the top, with 476 ps left. Nets across the partitions' edges gain 11.8% of capacitance in the assembled extraction, and nets inside them 2.4%.

Not run
-------

The release bars (``signoff run --release``) and the hand-off documents of this grade, which belong to its release.
