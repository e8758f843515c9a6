export DESIGN_NAME = qap_tile
export DESIGN_NICKNAME = qap_tile
export PLATFORM = asap7

# SOURCES
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/qap_tile.v
export SDC_FILE = $(LEVEL_BUILD)/inputs/flow.sdc

# LIBRARIES
# The partitions come as the abstract of the routed partition, whose timing
# holds its built tree, at every stage.
PARTITION_VIEWS = routed_abstract
PARTITION = $(LEVEL_BUILD)/../qap_part/$(PARTITION_VIEWS)
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PARTITION)/qap_part.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION)/qap_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PARTITION)/qap_part_fast.lib
export ADDITIONAL_GDS = $(LEVEL_BUILD)/../qap_part/orfs/results/asap7/qap_part/base/6_final.gds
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
# Signals cross the partitions on M6 and M7 only; M8 and M9 carry the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_BUILD)/inputs/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_BUILD)/inputs/spares_fixed.tcl
QAP_HOOK_SOURCES = $(LEVEL_BUILD)/inputs/port_nets.tcl $(LEVEL_BUILD)/inputs/late_leaves.tcl \
  $(LEVEL_BUILD)/inputs/sram_clock.tcl
export HOLD_SLACK_MARGIN = 20

# Setup repair works to 40 ps for the same reason as in the partition.
export SETUP_SLACK_MARGIN = 40

# CLOCK TREE
# The tree builder drives each partition's clock pins early by the insertion
# delay that its views give. Each memory hangs behind its own clock gate, so
# it is a sink of the register tree like any gated register. After the tree,
# the SRAMs' gates climb the tree until the SRAMs are clocked ahead of the
# flip-flops that feed them (sram_clock.tcl).
# Without a skew limit the ring_clk tree reached u_part0 about 120 ps before
# the other partitions, and the ring's boundaries then needed hold buffers.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_BUILD)/inputs/cts_finish.tcl
export QAP_SDC_FILE = $(LEVEL_BUILD)/inputs/flow.sdc
QAP_BLOCK_VIEWS = $(PARTITION)/qap_part.lef $(PARTITION)/qap_part_slow.lib $(PARTITION)/qap_part_fast.lib

# ROUTE AND FINISH
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_BUILD)/inputs/built_constraints.tcl
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_BUILD)/inputs/built_constraints.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_BUILD)/inputs/final_setup.tcl
