# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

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

# STREAMS AND CORE SCAN
set core_inputs [get_ports {load_valid load_data[*] unload_ready scan_in[*]}]
set_input_delay {*}$core_edge -max 450 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

set core_outputs [get_ports {load_ready unload_valid unload_data[*] scan_out[*]}]
set_output_delay {*}$core_edge -max 450 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# RING AND RING SCAN
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_ring_in}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_ring_out}]
set_output_delay {*}$ring_edge -max 5000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# ASYNCHRONOUS INPUTS
# The resets enter only the reset synchronizers of the top and of each
# partition, so each gets a bound in place of setup and no hold check: one
# clk period for rst_n, and half a ring_clk period for ring_rst_n, which
# crosses the tile from the west edge to u_part3.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# The top's ring station crosses between clk and ring_clk only through
# qap_sync chains and fields held stable while a toggle crosses. The far
# side takes the fields no sooner than two whole cycles of its clock after the
# toggle moves, 1600 ps at least, so a bound of 1000 ps on each path between
# the clocks keeps them ahead of the toggle. Hold is not checked across them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
