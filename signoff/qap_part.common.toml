design = "designs/qap_part.json"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The tile's SRAM stands among the bench's files here.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# The bench's run whose activity gives power: the workload, or another run
# such as all_reject (-D power_test=all_reject).
[vars]
power_test = "workload"

[power]
workload = "test=$power_test"

# The partition alone, driven and checked at its ports. A core reset must
# leave the captured sites as they were, which no tile run can show, since
# the tile rebuilds them before it reads them.
[[extra_bench]]
top = "part_ports_tb"
files = ["tests/unit/part/part_ports_tb.sv"]
plusargs = ["+test=sites_reset"]

# MEMORY CLOCKS
# Each register file port must be clocked in the cycles that enable it and
# in no other. A gate held open changes only power, so these benches bind a
# check to the macro models, which stay instances in the netlists too.
[[extra_bench]]
top = "qap_tile_tb"
files = ["rtl/qap_top_pkg.sv", "rtl/qap_ram_64x256.sv", "rtl/qap_top_xorshift.sv", "rtl/qap_top_noise_table.sv",
         "rtl/qap_top_noise.sv", "rtl/qap_top_picker.sv", "rtl/qap_top_cooling.sv", "rtl/qap_top_load.sv",
         "rtl/qap_top_unload.sv", "rtl/qap_top_memory.sv", "rtl/qap_top_rows.sv", "rtl/qap_top_permutation.sv",
         "rtl/qap_top_evaluate.sv", "rtl/qap_top_accept.sv", "rtl/qap_top_cost.sv", "rtl/qap_top_broadcast.sv",
         "rtl/qap_top_registers.sv", "rtl/qap_top_control.sv", "rtl/qap_top.sv", "rtl/qap_tile.sv",
         "tb/qap_reference_pkg.sv", "tb/qap_tile_tb.sv",
         "tests/unit/memory_clock/memory_clock_check.sv", "tests/unit/memory_clock/memory_clock_tile_bind.sv"]
plusargs = ["+test=workload", "+test=reset_core"]

[[extra_bench]]
top = "part_ports_tb"
files = ["tests/unit/part/part_ports_tb.sv",
         "tests/unit/memory_clock/memory_clock_check.sv", "tests/unit/memory_clock/memory_clock_part_bind.sv"]
plusargs = ["+test=sites_reset"]

# TRIAL RETURN
# Every return beat of four trials against the reference. A site entry off by
# 2^30 in every row cancels in the tile's doubled slot sums and in the 16-entry
# site sum, so only a partition's own return beats show it.
# No register file port may be clocked between commands. A read enable held
# high opens its gate with the macro's enable, which the memory clock benches
# cannot see, and changes only read data that nothing takes.
[[extra_bench]]
top = "part_trial_tb"
files = ["tests/unit/part/part_trial_tb.sv", "tests/unit/part/memory_idle_check.sv", "tests/unit/part/memory_idle_bind.sv"]
plusargs = ["+test=trials"]

# RING STATION BUSY TIME
# Two packets for the station closer than 8 ring cycles, header to header. The
# tile's bench keeps such packets 13 cycles apart.
[[extra_bench]]
top = "part_ring_tb"
files = ["tests/unit/part/part_ring_tb.sv"]
plusargs = ["+test=spacing"]

[[mode]]
name = "func"
sdc = ["constraints/qap_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qap_part_shift.sdc"]

# PORT BUDGETS
# The split of each cycle between the top and the partition is derived in
# the partition's constraints.
[[timing.port]]
name = "bcast_*"
input_ns = [0.04, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The core chains run like the broadcast on the way in, and toward a tile
# pin at the north centre on the way out. The ring chain runs like the ring.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.49]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_ring_in"
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_ring_out"
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets, part_id and the test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CLOCK INSERTION BUDGETS
# Mean arrival at the registers in the functional mode at the slow corner,
# within 25 ps of the budgets that the partition's constraints state. The
# arrival counts from the input of the clock port's modelled driver, a few
# picoseconds ahead of the pin.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.175
max = 0.225

[[goal]]
figure = "clock_arrival_ring_clk_func_SS_ns"
min = 0.125
max = 0.175

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pins of the tile, asynchronous to both clocks, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_station*request_toggle*", "u_station*acknowledge_toggle*"]
reason = "request and acknowledge toggles of a register access, three stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset*", "u_ring_reset*"]
reason = "each domain's synchronized reset, sampled by the ring station in the other domain in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_station*held_*", "u_station*core_read_data*", "u_station*core_refused*"]
reason = "address, data and answer held stable, and cleared by no reset, while the toggle that enables their capture crosses"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied at the tile and never changes"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains by location"

[[allow]]
what = "unread_input"
names = ["bcast_data[84]", "bcast_data[85]", "bcast_data[86]", "bcast_data[87]", "bcast_data[88]", "bcast_data[89]", "bcast_data[90]", "bcast_data[91]"]
reason = "bits 91 to 84 of a broadcast beat carry nothing in any command, so no boundary register keeps them"

# POWER AT 1.25 GHZ
# Energy per cycle on the workload at most 10% above release 1.2's (25.89 mW
# at 1.0 GHz, run r13), at 0.8 ns. An estimate, since the register files
# have typical views only.
[[goal]]
figure = "power_mw"
max = 35.6
