# Hooks that the flow's own rules do not list as inputs of their stage.
$(RESULTS_DIR)/2_1_floorplan.odb: \
  $(LEVEL_BUILD)/inputs/config.mk \
  $(LEVEL_BUILD)/inputs/size.mk \
  $(LEVEL_BUILD)/inputs/scan.tcl \
  $(LEVEL_BUILD)/inputs/scan_swap.tcl

$(RESULTS_DIR)/3_3_place_gp.odb: \
  $(LEVEL_BUILD)/inputs/scan.tcl \
  $(LEVEL_BUILD)/inputs/scan_stitch.tcl \
  $(LEVEL_BUILD)/inputs/synchronizers.txt
