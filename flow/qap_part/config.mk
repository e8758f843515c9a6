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
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 0
