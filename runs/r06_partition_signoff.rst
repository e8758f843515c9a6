r06: first whole sign-off of the partition
==========================================

``signoff run signoff/qap_part.toml -j 4`` ran on the routed partition of r04 in 12 min 9 s. Every layout, timing, logic and deck check passed on the design itself. The run still ended in FAIL, for three reasons:

- The pending list still named checks for both levels (``qap_*``), and the command fails a row under which nothing fails. The rows now name the tile alone.
- Gate-level simulation from an all-ones start tripped the register file model's own collision check before reset had acted:

  .. code-block:: none

     %Error: fakeregfile_128x64.sv:35: Assertion failed in ...u_bank.u_macro:
     fakeregfile_128x64: read and write of address 127 in one cycle

  The model now starts that check once both ports have been idle, which a reset always brings.
- The structure check found ``bcast_data[91:84]`` unread. These bits carry nothing in any command, and the configuration now allows them with that reason.

.. code-block:: none

   figures: synth_cells=15303 die_area_um2=6692.3 core_area_um2=6514.8 cell_area_um2=3215.1
   power_mw=34.447 period_ns=1 setup_slack_ns=0.050284 hold_slack_ns=0.009386
   note: 13631 markers lie in 11 rules that stock blocks break too, and are not judged
   note: not a full proof: 87 of 17103 compare points rest on 20000 random cycles

The register files are black boxes in drc and lvs, taken as their LEF pins. The rtl check's 87 points on the lanes' products rest on random cycles, not on a proof.
