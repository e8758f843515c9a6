r18: scan_out[1] in the flow's report and in the sign-off
=========================================================

The partition's final flow report of run r17 reads +3.4 ps of setup at SS, at ``scan_out[1]``. The sign-off of the same routed layout reads +28.7 ps for the partition's worst setup. We compared the two reports of that endpoint line by line and timed it again with the inputs of each, to find where the 25.3 ps come from.

What was read and run
---------------------

We read the routed build of r17 (commit 1791bec) and changed nothing in it. From it we took the flow's final report at SS with its paths, and the sign-off's timing of mode ``func`` at SS with its script, its constraints as the timer held them and its path report. The sign-off lists ``scan_out[1]`` itself as the partition's worst setup endpoint, so its own figure needs no new run::

    slack  max  output setup  1  0.028698  scan_out[1]  u_capture.slot_terms[153]$_DFF_P_/QN
    reference  clk  u_row_buffer.g_chain[0].pairs[3][63]$_DFF_P_/CLK  0.210012

We then timed the endpoint in six sessions on 4 threads, each on the routed layout of r17, with the committed constraints of mode ``func`` read after the parasitics and the tree marked as built. The router's sessions read the flow's database and Liberty as the flow's report does. The OpenROAD sessions read the sign-off's database and Liberty, and follow its script's order. Each of the first four gave the same path as the reports, from ``u_capture.slot_terms[153]``.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Parasitics
     - ``scan_out[1]`` budget
     - Setup slack, SS
   * - 1
     - the router's
     - the flow's extraction
     - 600 ps from the reference pin
     - +3.39 ps, as the flow's report
   * - 2
     - the router's
     - the sign-off's extraction
     - 600 ps from the reference pin
     - +4.10 ps
   * - 3
     - OpenROAD
     - the flow's extraction
     - 600 ps from the reference pin
     - +27.99 ps
   * - 4
     - OpenROAD
     - the sign-off's extraction
     - 600 ps from the reference pin
     - +28.70 ps, as the sign-off
   * - 5
     - the router's
     - the flow's extraction
     - 600 ps less the mean arrival, no reference pin
     - +9.81 ps
   * - 6
     - OpenROAD
     - the sign-off's extraction
     - 600 ps less the mean arrival, no reference pin
     - +10.60 ps

In session 3 the flow's SPEF left 48 nets inside the six synchronizers unannotated, since their names carry a hierarchy divider that OpenROAD does not match. None of them is on this path or its clock.

The two reports
---------------

Both launch from the same flip-flop and reach the pin through the same three cells. The launch sides differ only by the parasitics. Flow's report::

     2.18  232.36 ^ u_capture.slot_terms[153]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    85.74  318.10 v u_capture.slot_terms[153]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     6.15  371.91 v scan_out[1] (out)
           371.91   data arrival time

Sign-off::

     0.0022    0.2306 ^ u_capture.slot_terms[153]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.0853    0.3159 v u_capture.slot_terms[153]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     0.0065    0.3694 v scan_out[1] (out)
               0.3694   data arrival time

The required sides differ. Flow's report::

     2.58  802.58 ^ clk (in)
    24.02  826.60 ^ clk_root1226/Y (BUFx4_ASAP7_75t_L)
     1.40  992.37 ^ u_row_buffer.g_chain[1].pairs[5][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -30.00  962.37   clock uncertainty
    12.92  975.29   clock reconvergence pessimism
  -600.00  375.29   output external delay
             3.39   slack (MET)

Sign-off::

     0.0033    0.8033 ^ clk (in)
     0.0271    0.8303 ^ clk_root1226/Y (BUFx4_ASAP7_75t_L)
     0.0020    1.0281 ^ u_row_buffer.g_chain[0].pairs[3][63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0300    0.9981   clock uncertainty
     0.0000    0.9981   clock reconvergence pessimism
    -0.6000    0.3981   output external delay
               0.0287   slack (MET)

The clock pins' early and late arrivals, by ``report_arrival`` in sessions 1 and 4:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Flow's inputs (session 1)
     - Sign-off's inputs (session 4)
   * - ``u_row_buffer.g_chain[1].pairs[5][2]``, the flow's reference
     - 192.37 and 231.07 ps
     - 190.61 and 229.17 ps
   * - ``u_row_buffer.g_chain[0].pairs[3][63]``, the sign-off's reference
     - 193.49 and 229.86 ps
     - 191.91 and 228.11 ps
   * - ``u_capture.slot_terms[153]``, the chain's last flip-flop
     - 194.08 and 232.36 ps
     - 192.41 and 230.56 ps
   * - mean of the clk flip-flops, midway between early and late
     - 211.72 ps
     - 210.01 ps

Line by line
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Flow's final report
     - Sign-off
   * - mode and case analysis
     - ``func``, ``scan_en`` and ``test_mode`` at 0
     - the same
   * - constraints
     - the committed constraints of mode ``func``
     - the same file
   * - capture clock and edge
     - ``clk`` rising at 800 ps
     - the same
   * - clock source latency
     - 0
     - 0
   * - output delay
     - 600 ps against the register nearest the mean arrival
     - the same
   * - reference register
     - ``u_row_buffer.g_chain[1].pairs[5][2]``
     - ``u_row_buffer.g_chain[0].pairs[3][63]``
   * - arrival taken at the reference
     - early, 192.37 ps
     - late, 228.11 ps
   * - common path credit
     - +12.92 ps, from the ``clk`` pin to ``clkbuf_leaf_0_clk``
     - 0
   * - uncertainty
     - 30 ps
     - 30 ps
   * - derates
     - 0.95 and 1.05, 0.90 and 1.10 on the register files
     - the same
   * - parasitics
     - the flow's extraction
     - the sign-off's own extraction, with its via resistances
   * - data arrival
     - 371.91 ps
     - 369.42 ps
   * - required time
     - 375.29 ps
     - 398.11 ps
   * - slack
     - +3.39 ps
     - +28.70 ps

Both reference registers lie within 0.1 ps of the mean at their midpoints, so the choice of register is not the cause.

Cause
-----

The constraints are the same. The two timers read the output delay's reference pin differently.

- The router's timer takes the reference pin's arrival on the capture side, the early one for setup and the late one for hold. It then credits the clock path that the reference shares with the launching flip-flop, 12.92 ps here.
- OpenROAD, which the sign-off and flat timing run, takes the arrival on the data path's side, the late one for setup and the early one for hold, and credits nothing.

At ``scan_out[1]`` that is 24.5 ps of the 25.3 ps. The flow counts from 205.29 ps in effect (192.37 + 12.92), 6.4 ps before its mean of 211.72 ps. The sign-off counts from 228.11 ps, 18.1 ps after its mean of 210.01 ps. The other 0.8 ps are the two extractions, which move the arrival at the pin by 2.5 ps and the mean by 1.7 ps. Sessions 2 and 3 show the split from the other side, with 24.6 ps between the timers on either extraction.

Every output port of the partition moves alike. Between session 1 and session 4, the 67 timed outputs (``ret_*`` and ``scan_out*``) gain 24.8 to 27.3 ps of setup and 22.3 to 24.5 ps of hold. The 91 timed inputs (``bcast_*`` and ``scan_in*``) move by -1.1 to 4.5 ps, since both timers launch an input from the late arrival of its reference for setup and from the early one for hold.

The chain's last flip-flop does not sit late in the budget's terms. Its midway arrival is 211.49 ps against the mean of 210.01 ps. Its late arrival of 230.56 ps is that of any launch under the 5% late derate.

Which one the specification supports
------------------------------------

The specification counts every port budget from the mean clock arrival at the registers (sections Port budgets and Clock budgets), and gives ``scan_out`` 600 ps outside and 170 ps inside the partition at 0.8 ns (sections Port budgets and Timing plan at 0.8 ns). Sessions 5 and 6 count the 600 ps from the mean itself and give +9.81 and +10.60 ps, with the two timers 0.8 ps apart, which is the extraction. The partition uses 159.4 ps of its 170 ps, from the mean at 210.01 ps to the pin at 369.42 ps.

Neither report times the specification's budget. The flow's report is 6.4 ps stricter and the sign-off's 18.1 ps more lenient, at setup and at hold alike. The flow's constraints are therefore not wrong against the specification, and a change that made the flow time what the sign-off times would make it less strict than the specification. The sign-off's way of reading the reference pin is its own.

We made no change to the constraints, the flow or the sign-off configuration. The difference stands as stated here.

What follows for the grade's figures
------------------------------------

- The sign-off's +28.7 ps remains its verdict figure for the partition. Counted from the mean, the partition's worst setup is +10.6 ps at ``scan_out[1]`` (session 6). By the same 18.1 ps shift, ``scan_out[0]`` keeps about +24.0 ps against the sign-off's +42.1 ps. That figure is arithmetic on session 4, not a session of its own.
- The worst setup endpoint inside the partition is ``u_lanes.g_lane[4].product[15]`` at +47.9 ps by the sign-off. The reference pin does not apply to it.
- The smallest hold at an output is +67.5 ps in session 1 and +91.5 ps in session 4, about +73 ps counted from the mean.
- Flat timing reads the reference pin as the sign-off does. Its path from ``u_part0/u_capture.slot_terms[153]`` to the tile's ``scan_out[1]`` counts from the late arrival of its reference ``u_part1/u_stream.a_odd[17]``, with no credit for the top's clock path that both share, and meets with 112.9 ps at SS in r17. We did not measure how far the tile's output ports sit from their mean.

Not done
--------

- No layout was rebuilt and no sign-off was run, since no change was made.
- Only mode ``func`` at SS was compared. The FF corner and mode ``shift`` were not.
- The tile's output ports, in its own sign-off and in flat timing, were not timed against the mean.
- We did not try constraints that give the sign-off the mean as a number in place of a reference pin, nor whether its port budget check would accept them.
