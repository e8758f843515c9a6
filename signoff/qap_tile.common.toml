# The bench's run whose activity gives power: the workload, or another run
# such as all_reject (-D power_test=all_reject).
[vars]
power_test = "workload"

[power]
workload = "test=$power_test"

# POWER AT 1.25 GHZ
# Energy per cycle on the workload at most 10% above release 1.2's (124.57 mW
# at 1.0 GHz, run r13), at 0.8 ns. An estimate, since the macros have typical
# views only.
[[goal]]
figure = "power_mw"
max = 171

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "qap_part"
lef = "build/qap_part/routed_abstract/qap_part.lef"
gds = "build/qap_part/orfs/results/asap7/qap_part/base/6_final.gds"
lib = { slow = "build/qap_part/routed_abstract/qap_part_slow.lib", typical = "build/qap_part/routed_abstract/qap_part_typical.lib", fast = "build/qap_part/routed_abstract/qap_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/qap_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qap_tile_shift.sdc"]

# PORT BUDGETS IN SCAN SHIFT
# The functional budgets of the specification, kept in the shift mode.
[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "unload_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN PORT BUDGETS
# Scan ports are timed in both modes, on the clock of their chain.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_ring_in"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_ring_out"
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and the test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*"]
reason = "each partition synchronizes both resets in its own reset synchronizers, which the partition's run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "pins of the tile, asynchronous to both clocks, each into the reset synchronizers of the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_top*u_station*request_toggle*", "u_top*u_station*acknowledge_toggle*"]
reason = "request and acknowledge toggles of a register access, three stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_top*u_reset_sync*", "u_top*u_ring_reset_sync*"]
reason = "each domain's synchronized reset, sampled by the ring station in the other domain in two stages"

[[crossing]]
scheme = "qualified"
from = ["u_top*u_station*held_*", "u_top*u_station*core_read_data*", "u_top*u_station*core_refused*"]
reason = "address, data and answer held stable, and cleared by no reset, while the toggle that enables their capture crosses"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_part*/scan_in*" = 0, "u_part*/scan_ring_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains by location; each partition's scan inputs then come from the end of a top segment, and are read only while scan_en is 1"
