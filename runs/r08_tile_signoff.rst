r08: first whole sign-off of the tile
=====================================

``signoff run signoff/qap_tile.toml -j 8`` ran on commit 9c7704c, on the routed tile of r05 with the partition's signed-off layout and views, in 20 min 35 s. Most checks passed on the design: drc, lvs, routing, slack in both modes at SS, TT and FF, electrical, crossings, power, coverage, mutants, and the level check of the partition. The run ended in FAIL, on these items:

.. code-block:: none

   fail loop: 2 combinational loops not listed: (load_slew6273, rebuffer6034), (load_slew6276, rebuffer8143)
   fail drivers: 2 nets with drivers that can fight: scan_out[0], scan_out[2]
   fail macros: 9 of 1560 macro inputs differ: u_part3/scan_in[0], u_part3/scan_in[1], ...
   error registers: 186 of 6279 registers' next states are undecided, with differences elsewhere
   fail slew/func/TT: 68.382 ps (at most 60), u_top.u_unload.unload_data[56]/CLK; 36 of 6279 pins over
   fail drop/VDD: 2.8916 % (at most 2), 20.2 mV at u_part3 (460.428, 49.68)
   fail drop/VSS: 2.6173 % (at most 2), 18.3 mV at u_part3 (460.62, 49.68)
   fail synth/test=workload: fails from seed1, seed2, seed3, ones: qap_part: DATA beat missing in a sweep

Diagnosis:

- Loops and drivers. In the routed database an internal net keeps the name of the port ``scan_out[0]`` (and ``scan_out[2]``), while the port itself sits on another net behind a later buffer. The command writes the netlist with the database's names, so the internal net and the port merge and read as a loop with two drivers. The flow must leave no net named like a port that is not that port's net.
- Partition scan inputs. Each partition's ``scan_in`` now comes from the end of a top scan segment, where the RTL passes the tile's pin. The configuration now holds these pins at 0 in the comparison, since they are read only in shift.
- Undecided registers. They lie behind the evaluation's products and were left open with the loops as the differences elsewhere. They need a rerun once the loops are gone.
- Clock slew. 36 clock pins of the unload registers at the north edge, beside the stream pins, see 68.4 ps at TT against ASAP7's 60 ps.
- IR drop. The far partition ``u_part3`` sees 2.89% on VDD, where the top's share is 2.0%. The M8 and M9 grid feeds it over 200 um from the tile's pins.
- Gate-level runs. The tile's gate-level runs simulate the partitions as RTL from random and all-ones starts, and a partition timing check fired before the first reset, when even the synchronized reset holds any value. The checks now wait for the reset pin (commit 33fd076).

Not judged in this run: flat timing across both levels. The tile's slack uses the partitions' routed views, so it leaves out paths inside them.
