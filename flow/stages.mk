# Hooks that the flow's own rules do not list as inputs of their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: \
  $(LEVEL_BUILD)/inputs/config.mk \
  $(LEVEL_BUILD)/inputs/size.mk \
  $(LEVEL_BUILD)/inputs/scan.tcl \
  $(LEVEL_BUILD)/inputs/scan_swap.tcl \
  $(QAP_ROUTER_SETTINGS)

$(RESULTS_DIR)/3_3_place_gp.odb: \
  $(LEVEL_BUILD)/inputs/scan.tcl \
  $(LEVEL_BUILD)/inputs/spares.tcl \
  $(LEVEL_BUILD)/inputs/scan_stitch.tcl \
  $(LEVEL_BUILD)/inputs/synchronizers.txt

$(RESULTS_DIR)/3_5_place_dp.odb: \
  $(LEVEL_BUILD)/inputs/spares.tcl \
  $(LEVEL_BUILD)/inputs/spares_fixed.tcl

# The stages after placement read the constraints again from the inputs.
$(RESULTS_DIR)/4_1_cts.odb: \
  $(LEVEL_BUILD)/inputs/$(DESIGN_NAME).sdc \
  $(LEVEL_BUILD)/inputs/built_constraints.tcl \
  $(LEVEL_BUILD)/inputs/cts_repair.tcl

$(RESULTS_DIR)/5_1_grt.odb $(RESULTS_DIR)/5_2_route.odb $(LOG_DIR)/6_report.log: \
  $(LEVEL_BUILD)/inputs/built_constraints.tcl

# Files that a level's hooks of these stages source.
$(RESULTS_DIR)/3_3_place_gp.odb $(RESULTS_DIR)/4_1_cts.odb $(LOG_DIR)/6_report.log: $(QAP_HOOK_SOURCES)

# A level's own hooks of these stages, and from the clock tree on the views
# of the blocks that it places.
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(QAP_BLOCK_VIEWS)
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)
