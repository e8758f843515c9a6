# METAL-ONLY ECO REHEARSAL
# Each level's routed database is copied into the flow variant eco, where a
# scripted stage rewires spares and routes only the changed nets. The
# stage's database stands where the flow's fill stage would leave it, so
# that the flow's final report and GDS merge finish it.
ECO_BUILD := $(BUILD)/eco
PART_ECO := $(BUILD)/qap_part/orfs/results/asap7/qap_part/eco
TILE_ECO := $(BUILD)/qap_tile/orfs/results/asap7/qap_tile/eco
PART_ECO_LOGS := $(BUILD)/qap_part/orfs/logs/asap7/qap_part/eco
TILE_ECO_LOGS := $(BUILD)/qap_tile/orfs/logs/asap7/qap_tile/eco
FAKERAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# $(1) level, $(2) results of the base, $(3) results of the variant,
# $(4) extra LEFs, $(5) extra libraries at SS, $(6) at FF
define eco_stage
	mkdir -p $(3) $(ECO_BUILD)/$(1)
	cd $(ECO_BUILD)/$(1) && PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=$(CURDIR)/flow/common \
	  EXTRA_LEFS="$(4)" EXTRA_LIBS_SLOW="$(5)" EXTRA_LIBS_FAST="$(6)" \
	  START=$(2)/6_final.odb START_SPEF=$(2)/6_final.spef SDC=$(BUILD)/$(1)/inputs/flow.sdc \
	  QAP_SYNCHRONIZERS=$(BUILD)/$(1)/inputs/synchronizers.txt \
	  REPORT=$(ECO_BUILD)/$(1)/rehearsal.rpt RESULT=$(ECO_BUILD)/$(1)/rehearsal.odb \
	  $(PNR_RUN) $(CURDIR)/eco/rehearsal.tcl > $(ECO_BUILD)/$(1)/rehearsal.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/$(1)/rehearsal.log; exit 1; }
	cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc
	cp $(ECO_BUILD)/$(1)/rehearsal.odb $(3)/6_1_fill.odb
endef

.PHONY: eco-qap_part eco-qap_tile eco

ECO_SCRIPTS := eco/rehearsal.tcl flow/common/scan.tcl $(QAP_ECO_ROUTE)

$(PART_ECO)/6_1_fill.odb: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef $(ECO_SCRIPTS)
	$(call eco_stage,qap_part,$(PART_RESULTS),$(PART_ECO),$(qap_part_LEFS),$(qap_part_LIBS),$(qap_part_LIBS))

$(PART_ECO)/6_final.odb: $(PART_ECO)/6_1_fill.odb
	$(call orfs,qap_part) FLOW_VARIANT=eco do-6_report do-gds
	python3 flow/common/keep_gds.py $(PART_ECO)/6_final.gds $(ECO_BUILD)/qap_part/final_gds $(PART_ECO)/6_final.def

eco-qap_part: final-qap_part
	$(MAKE) --no-print-directory $(PART_ECO)/6_final.odb
	$(call report_part_stage,eco,$(PART_ECO)/6_final.odb,$(PART_ECO)/6_final.spef,$(PART_ECO_LOGS)/6_report.log $(PART_ECO_LOGS)/6_1_merge.log)

$(TILE_ECO)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(ECO_SCRIPTS)
	$(call eco_stage,qap_tile,$(TILE_RESULTS),$(TILE_ECO),$(TILE_ROUTED_LEFS),$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_slow.lib,$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_fast.lib)

$(TILE_ECO)/6_final.odb: $(TILE_ECO)/6_1_fill.odb
	$(call orfs,qap_tile) $(TILE_VIEWS) FLOW_VARIANT=eco do-6_report do-gds
	python3 flow/common/keep_gds.py $(TILE_ECO)/6_final.gds $(ECO_BUILD)/qap_tile/final_gds \
	  $(TILE_ECO)/6_final.def $(PART_RESULTS)/6_final.gds

eco-qap_tile: final-qap_tile abstract-qap_part-routed
	$(MAKE) --no-print-directory $(TILE_ECO)/6_final.odb
	$(call report_tile_stage,eco,$(TILE_ECO)/6_final.odb,$(TILE_ECO)/6_final.spef,$(TILE_ECO_LOGS)/6_report.log $(TILE_ECO_LOGS)/6_1_merge.log)

eco: eco-qap_part eco-qap_tile

# Wires of the rehearsal against the base, by net and by layer, and the
# masks that differ between their streams.
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: eco-wiring
eco-wiring: eco
	python3 scripts/compare_wiring.py $(PART_RESULTS)/6_final.def $(PART_ECO)/6_final.def
	python3 scripts/compare_wiring.py $(TILE_RESULTS)/6_final.def $(TILE_ECO)/6_final.def
	$(PYTHON_EXE) scripts/compare_masks.py $(LAYER_MAP) $(PART_RESULTS)/6_final.gds $(PART_ECO)/6_final.gds \
	  --allowed V1 M2 V2 M3 V3 M4
	$(PYTHON_EXE) scripts/compare_masks.py $(LAYER_MAP) $(TILE_RESULTS)/6_final.gds $(TILE_ECO)/6_final.gds \
	  --allowed V1 M2 V2 M3 V3 M4

# The scan shift test on the rehearsal's netlists.
.PHONY: scan-eco
scan-eco: eco
	BUILD_DIR=$(BUILD)/scan_eco PART_NETLIST=$(PART_ECO)/6_final.v TILE_NETLIST=$(TILE_ECO)/6_final.v \
	  bash tests/scan/run.sh

# Flat timing and the clock check of the rehearsal, with the changed
# partition in all four places.
.PHONY: flat-timing-eco
flat-timing-eco: eco
	$(MAKE) --no-print-directory flat-timing FLAT_VARIANT=eco FLAT_BUILD=$(BUILD)/flat_eco
