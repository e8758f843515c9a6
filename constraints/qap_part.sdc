# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# CLOCK INSERTION BUDGETS
# The top drives each partition clock pin early by these amounts (ps), so the
# tree from each pin to every flip-flop and macro clock pin is built to them
# and must meet them within the tolerance at the slow corner. They constrain
# nothing here, since sign-off propagates the built clocks.
set ::clock_insertion_budget(clk) 200
set ::clock_insertion_budget(ring_clk) 150
set ::clock_insertion_tolerance 25

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# TEST CONTROLS
# Both test controls are static in each mode: 0 in func, 1 in shift.
set_case_analysis $scan_shift [get_ports scan_en]
set_case_analysis $scan_shift [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVAL
# Port delays count from the mean arrival of each clock at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# BROADCAST, RETURN AND CORE SCAN
# Every bcast and ret bit is registered on both sides of the boundary, and the
# top clocks its boundary flip-flops with this partition's, since it drives
# the clk pin early by the insertion budget. One cycle of 800 ps less 30 ps
# of uncertainty holds both halves. The top takes 490 ps for its
# clock-to-output and up to 250 um of repeated wire to an outer partition,
# and we keep 280 ps for the pin, its buffer and the boundary flip-flop,
# which sits at the inner edge beside the pins.
#
# A bcast bit reaches the nearest partition no sooner than 40 ps after this
# partition's mean register clock: the routed tile's earliest arrival at FF
# less 30 ps for the top's clock spread and a new placement. A chain's
# scan_in comes from whichever top flip-flop ends a segment, so it keeps 0.
#
# A core chain leaves for a tile pin at the north centre that keeps 450 ps of
# the cycle outside the tile. We give the top 600 ps for that and its 150 ps
# of wire, and keep 170 ps for the last scan flip-flop of the chain, which
# must be stitched beside the pin.
set bcast_inputs [get_ports {bcast_valid bcast_data[*]}]
set_input_delay {*}$core_edge -max 490 $bcast_inputs
set_input_delay {*}$core_edge -min 40 $bcast_inputs

set_input_delay {*}$core_edge -max 490 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]

set_output_delay {*}$core_edge -max 490 [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ret_valid ret_data[*]}]

set_output_delay {*}$core_edge -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# RING AND RING SCAN
# A ring word moves from one station to the next in one 10 ns cycle. Each
# partition keeps 3970 ps from its pin to its first flip-flop and from its
# last flip-flop to its pin, which leaves 2000 ps of wire between neighbours
# and 1000 ps beside the 5.0 ns budgets of the tile's ring pins.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_ring_in}]
set_input_delay {*}$ring_edge -max 6000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_ring_out}]
set_output_delay {*}$ring_edge -max 6000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ASYNCHRONOUS INPUTS
# The resets enter only this partition's reset synchronizers, so each gets a
# bound in place of setup and no hold check. The bound is the part of the
# tile's bound (800 ps for rst_n, 5000 ps for ring_rst_n) that is not
# top-level wire.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# part_id is tied at the tile and never changes, so it gets a loose bound
# in place of a port budget, and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {part_id[*]}]
set_false_path -hold -from [get_ports {part_id[*]}]

# CLOCK CROSSINGS
# The ring station crosses between clk and ring_clk only through
# qap_sync chains and fields held stable while a toggle crosses. The far
# side takes the fields no sooner than two whole cycles of its clock after the
# toggle moves, 1600 ps at least, so a bound of 1000 ps on each path between
# the clocks keeps them ahead of the toggle. Hold is not checked across them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
