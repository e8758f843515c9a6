export DESIGN_NAME = qap_part
export DESIGN_NICKNAME = qap_part
export PLATFORM = asap7

# SOURCES
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/qap_part.v
export SDC_FILE = $(LEVEL_BUILD)/inputs/flow.sdc

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
include $(LEVEL_BUILD)/inputs/size.mk
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/inputs/macro_place.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(LEVEL_BUILD)/inputs/tapcell.tcl
export PDN_TCL = $(LEVEL_BUILD)/inputs/pdn.tcl
export IO_CONSTRAINTS = $(LEVEL_BUILD)/inputs/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_BUILD)/inputs/scan_swap.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_BUILD)/inputs/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_BUILD)/inputs/spares_fixed.tcl
export SKIP_REPORT_METRICS = 0

# CLOCK TREE
# Low-Vt buffers bring the clk tree from about 245 ps down to its budget of
# 200 ps. The tree is built without a skew limit, since a limit of 20 ps
# lengthened it by 33 ps for 4 ps less spread at the flip-flops.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_BUILD)/inputs/cts_repair.tcl
export QAP_SDC_FILE = $(LEVEL_BUILD)/inputs/flow.sdc

# Hold repair acts from the tree on. It keeps 15 ps in hand: routing moved
# the repaired scan links by up to 2 ps, and the tile timed flat can read
# hold inside the partition a few picoseconds worse than alone. Scan chains
# that keep to one gated branch leave few links to repair.
export HOLD_SLACK_MARGIN = 15

# Setup repair works to 40 ps, since routing moved the worst slack by up to
# 25 ps either way from what repair saw with estimated wires. Repair that
# stopped at zero left 12 to 43 ps at the slow corner.
export SETUP_SLACK_MARGIN = 40

# ROUTE AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_BUILD)/inputs/route_setup.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_BUILD)/inputs/built_constraints.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_BUILD)/inputs/built_constraints.tcl
