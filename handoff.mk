# HAND-OFF VIEWS
# What chip integration takes: each level's GDS, netlist, parasitics and
# constraints, and the partition's abstract with a timing view per corner.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: final-qap_tile abstract-qap_part-routed
	mkdir -p $(HANDOFF)/qap_part $(HANDOFF)/qap_tile
	cp $(PART_RESULTS)/6_final.gds $(HANDOFF)/qap_part/qap_part.gds
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/qap_part/qap_part.v
	cp $(PART_RESULTS)/6_final.spef $(HANDOFF)/qap_part/qap_part.spef
	cp $(ROUTED_ABSTRACT)/qap_part.lef $(HANDOFF)/qap_part/qap_part.lef
	for corner in slow typical fast; do \
	  cp $(ROUTED_ABSTRACT)/qap_part_$$corner.lib $(HANDOFF)/qap_part/qap_part_$$corner.lib; \
	done
	cp $(SDC_DIR)/qap_part.sdc $(SDC_DIR)/qap_part_func.sdc $(SDC_DIR)/qap_part_shift.sdc $(HANDOFF)/qap_part/
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/qap_tile/qap_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/qap_tile/qap_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/qap_tile/qap_tile.spef
	cp $(SDC_DIR)/qap_tile.sdc $(SDC_DIR)/qap_tile_func.sdc $(SDC_DIR)/qap_tile_shift.sdc $(HANDOFF)/qap_tile/
	ls -l $(HANDOFF)/qap_part $(HANDOFF)/qap_tile
