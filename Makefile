FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
SDC_DIR ?= constraints
BUILD := $(CURDIR)/build

include tools/tools.mk
include ci.mk
include handoff.mk
include flat.mk
include flat_reports.mk
include tables.mk
include signoff.mk
include coupling.mk
include growth.mk

LEVELS := qap_part qap_tile

# Each level's sources are those of its design description.
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

qap_part_BLACKBOXES :=
qap_tile_BLACKBOXES := qap_part
qap_part_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
qap_part_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
qap_tile_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/qap_part/routed_abstract/qap_part.lef
qap_part_LAYERS := M2-M5
qap_tile_LAYERS := M2-M7
qap_tile_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BUILD)/qap_part/routed_abstract/qap_part_slow.lib

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# The flow's own make rules would rebuild the synthesis outputs every time,
# so they are marked old and replaced by content below.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/stages.mk \
  DESIGN_CONFIG=$(BUILD)/$(1)/inputs/config.mk \
  WORK_HOME=$(BUILD)/$(1)/orfs \
  LEVEL_BUILD=$(BUILD)/$(1) \
  QAP_SYNCHRONIZERS=$(BUILD)/$(1)/inputs/synchronizers.txt \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  -o $(call results,$(1))/1_2_yosys.v \
  -o $(call results,$(1))/1_2_yosys.sdc

# Copies a file only when its content differs, so that file times follow
# content and unchanged stages are not redone.
update = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: all synth floorplan place abstract-qap_part pictures ci-flow clean-flow
all: place

define level_rules
.PHONY: synth-$(1) inputs-$(1) floorplan-$(1) place-$(1) check-$(1) equivalence-$(1)

$(BUILD)/$(1)/synth/$(1).v: designs/$(1).json $(call design_files,$(1)) $(SDC_DIR)/$(1)_func.sdc tools/synth.tcl
	mkdir -p $(BUILD)/$(1)/synth
	printf '%s\n' $(abspath $(call design_files,$(1))) > $(BUILD)/$(1)/files.f
	$(call synthesize,$(1),$(BUILD)/$(1)/files.f,$(SDC_DIR)/$(1)_func.sdc,$(BUILD)/$(1)/synth,$($(1)_BLACKBOXES))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

inputs-$(1): synth-$(1)
	mkdir -p $(BUILD)/$(1)/inputs $(call results,$(1))
	for file in flow/common/*.tcl flow/$(1)/*.tcl; do \
	  $(call update,$$$$file,$(BUILD)/$(1)/inputs/$$$$(basename $$$$file)); \
	done
	$(call update,flow/$(1)/config.mk,$(BUILD)/$(1)/inputs/config.mk)
	for file in $(wildcard $(SDC_DIR)/$(1)*.sdc); do \
	  $(call update,$$$$file,$(BUILD)/$(1)/inputs/$$$$(basename $$$$file)); \
	  $(call update,$$$$file,$(call results,$(1))/$$$$(basename $$$$file)); \
	done
	$(call update,$(SDC_DIR)/$(1)_func.sdc,$(BUILD)/$(1)/inputs/flow.sdc)
	$(call update,$(BUILD)/$(1)/synth/synchronizers.txt,$(BUILD)/$(1)/inputs/synchronizers.txt)
	tclsh flow/$(1)/size.tcl $(BUILD) $(PLATFORM_DIR) $(BUILD)/$(1)/inputs/size.new
	$(call update,$(BUILD)/$(1)/inputs/size.new,$(BUILD)/$(1)/inputs/size.mk)
	cmp -s $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v && \
	cmp -s $(BUILD)/$(1)/inputs/flow.sdc $(call results,$(1))/1_2_yosys.sdc || { \
	  cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v; \
	  cp $(BUILD)/$(1)/inputs/flow.sdc $(call results,$(1))/1_2_yosys.sdc; \
	  rm -f $(call results,$(1))/1_synth.odb; }

floorplan-$(1): inputs-$(1)
	$(call orfs,$(1)) floorplan

place-$(1): inputs-$(1)
	$(call orfs,$(1)) place
	cd $(BUILD)/$(1) && RESULTS=$(call results,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(BUILD)/$(1)/inputs/flow.sdc EXTRA_LEFS="$($(1)_LEFS)" EXTRA_LIBS="$($(1)_LIBS)" \
	  $(PNR_RUN) $(CURDIR)/flow/common/report_placed.tcl > $(BUILD)/$(1)/report_placed.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/report_placed.log; exit 1; }
	cd $(BUILD)/$(1) && DATABASE=$(call results,$(1))/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=$(BUILD)/$(1)/inputs/flow.sdc EXTRA_LEFS="$($(1)_LEFS)" EXTRA_LIBS="$($(1)_LIBS)" REPORT=placed_classes.rpt \
	  $(PNR_RUN) $(CURDIR)/flow/common/report_classes.tcl > $(BUILD)/$(1)/report_classes.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/report_classes.log; exit 1; }
	head -12 $(BUILD)/$(1)/placed_classes.rpt

check-$(1): place-$(1)
	cd $(BUILD)/$(1) && PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(call results,$(1))/3_place.odb \
	  SDC=$(BUILD)/$(1)/inputs/flow.sdc EXTRA_LEFS="$($(1)_LEFS)" EXTRA_LIBS="$($(1)_LIBS)" \
	  $(PNR_RUN) $(CURDIR)/flow/common/check_placed.tcl > $(BUILD)/$(1)/check_placed.log 2>&1 \
	  || { grep -E '^(FAIL|Flow checks)' $(BUILD)/$(1)/check_placed.log; tail -5 $(BUILD)/$(1)/check_placed.log; exit 1; }
	tail -1 $(BUILD)/$(1)/check_placed.log
	cd $(BUILD)/$(1) && PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(call results,$(1))/3_place.odb \
	  EXTRA_LEFS="$($(1)_LEFS)" ROUTING_LAYERS=$($(1)_LAYERS) \
	  $(PNR_RUN) $(CURDIR)/flow/common/pin_access.tcl > $(BUILD)/$(1)/pin_access.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/pin_access.log; exit 1; }
	tail -1 $(BUILD)/$(1)/pin_access.log

equivalence-$(1): place-$(1)
	$(call prove_equivalence,$(1),$(BUILD)/$(1)/files.f,$(BUILD)/$(1)/placed.v,$(BUILD)/$(1)/synth/stages,$(BUILD)/$(1)/equivalence)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# The views are written from constraints without set_driving_cell, whose
# cell would otherwise be counted into every arc, one session per corner.
PART_ABSTRACT := $(BUILD)/qap_part/abstract

$(PART_ABSTRACT)/qap_part.lef: $(call results,qap_part)/3_place.odb flow/common/abstract.tcl
	mkdir -p $(PART_ABSTRACT)
	for file in $(wildcard $(SDC_DIR)/qap_part*.sdc); do \
	  grep -v set_driving_cell $$file > $(PART_ABSTRACT)/$$(basename $$file); \
	done
	for corner in slow typical fast; do \
	  cd $(PART_ABSTRACT) && CORNER=$$corner LEVEL=qap_part PLATFORM_DIR=$(PLATFORM_DIR) \
	    DATABASE=$(call results,qap_part)/3_place.odb PARASITICS=placement SDC=$(PART_ABSTRACT)/qap_part_func.sdc \
	    $(PNR_RUN) $(CURDIR)/flow/common/abstract.tcl > $(PART_ABSTRACT)/$$corner.log 2>&1 \
	    || { tail -20 $(PART_ABSTRACT)/$$corner.log; exit 1; }; \
	done

abstract-qap_part: place-qap_part
	$(MAKE) --no-print-directory $(PART_ABSTRACT)/qap_part.lef

# The tile is sized around the partition's abstract and places it as a macro.
# Every stage of the tile reads the routed partition's views, which must
# exist before it starts. The flow's rules date each stage against the views
# that it reads, so a tile first built with the placed partition's views was
# built again from synthesis once the routed views were newer, while a tile
# rebuilt from placement alone kept the placed views (runs r27 and r28).
inputs-qap_tile: abstract-qap_part abstract-qap_part-routed

# PARTITION CLOCK TREE, ROUTE AND FINISH
# Each stage is followed by its report at the slow and the fast corner, in a
# session a corner, with the parasitics that the stage has.
PART_RESULTS := $(call results,qap_part)
PART_LOGS := $(BUILD)/qap_part/orfs/logs/asap7/qap_part/base
PART_REPORTS := $(BUILD)/qap_part/reports

# $(1) stage, $(2) database, $(3) parasitics, $(4) the flow's logs of the
# stage, $(5) options of the summary
define report_part_stage
	mkdir -p $(PART_REPORTS)
	for corner in slow fast; do \
	  cd $(PART_REPORTS) && CORNER=$$corner STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(2) \
	    PARASITICS=$(3) SDC=$(BUILD)/qap_part/inputs/flow.sdc REPORT=$(PART_REPORTS)/$(1)_$$corner.rpt \
	    EXTRA_LEFS="$(qap_part_LEFS)" EXTRA_LIBS="$(qap_part_LIBS)" \
	    $(PNR_RUN) $(CURDIR)/flow/common/report_stage.tcl > $(PART_REPORTS)/$(1)_$$corner.log 2>&1 \
	    || { tail -20 $(PART_REPORTS)/$(1)_$$corner.log; exit 1; }; \
	done
	python3 flow/common/stage_summary.py $(5) $(PART_REPORTS)/$(1) $(4)
endef

.PHONY: cts-qap_part route-qap_part final-qap_part

cts-qap_part: place-qap_part
	$(call orfs,qap_part) cts
	$(call report_part_stage,cts,$(PART_RESULTS)/4_cts.odb,placement,$(PART_LOGS)/4_1_cts.log)

route-qap_part: cts-qap_part
	$(call orfs,qap_part) route
	$(call report_part_stage,global_route,$(PART_RESULTS)/5_1_grt.odb,global_routing,$(PART_LOGS)/5_1_grt.log)
	python3 tools/route_overflow.py $(PART_LOGS)/5_1_grt.log $(PART_REPORTS)/global_route.rpt
	$(call report_part_stage,route,$(PART_RESULTS)/5_route.odb,extract,$(PART_LOGS)/5_2_route.log $(PART_LOGS)/5_3_fillcell.log,--markers)

final-qap_part: route-qap_part
	$(call orfs,qap_part) finish
	python3 flow/common/keep_gds.py $(PART_RESULTS)/6_final.gds $(BUILD)/qap_part/final_gds $(PART_RESULTS)/6_final.def
	$(call report_part_stage,final,$(PART_RESULTS)/6_final.odb,$(PART_RESULTS)/6_final.spef,$(PART_LOGS)/6_report.log $(PART_LOGS)/6_1_merge.log)

# The routed netlist against the RTL, since repair after the tree rebuilds
# cones of logic. The sign-off's own comparison leaves some lane product bits
# resting on random cycles, which this proof covers.
.PHONY: equivalence-qap_part-final
equivalence-qap_part-final: final-qap_part
	$(call prove_equivalence,qap_part,$(BUILD)/qap_part/files.f,$(PART_RESULTS)/6_final.v,$(BUILD)/qap_part/synth/stages,$(BUILD)/qap_part/equivalence_final)

# ROUTED PARTITION ABSTRACT
# The routed views hold the built tree's latency, which the tile's tree
# allows for. Each corner is written in a session of its own, from the
# constraints without set_driving_cell, and the LEF with the slow view.
ROUTED_ABSTRACT := $(BUILD)/qap_part/routed_abstract
.PHONY: abstract-qap_part-routed $(addprefix abstract-qap_part-,slow typical fast)

$(ROUTED_ABSTRACT)/qap_part_func.sdc: $(wildcard $(SDC_DIR)/qap_part*.sdc)
	mkdir -p $(ROUTED_ABSTRACT)
	for file in $^; do \
	  grep -v set_driving_cell $$file > $(ROUTED_ABSTRACT)/$$(basename $$file); \
	done

$(ROUTED_ABSTRACT)/qap_part_%.lib: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.spef \
    $(ROUTED_ABSTRACT)/qap_part_func.sdc flow/common/abstract.tcl
	cd $(ROUTED_ABSTRACT) && CORNER=$* LEVEL=qap_part PLATFORM_DIR=$(PLATFORM_DIR) \
	  DATABASE=$(PART_RESULTS)/6_final.odb PARASITICS=$(PART_RESULTS)/6_final.spef \
	  SDC=$(ROUTED_ABSTRACT)/qap_part_func.sdc \
	  $(PNR_RUN) $(CURDIR)/flow/common/abstract.tcl > $(ROUTED_ABSTRACT)/$*.log 2>&1 \
	  || { tail -20 $(ROUTED_ABSTRACT)/$*.log; exit 1; }

$(addprefix abstract-qap_part-,slow typical fast): abstract-qap_part-%: final-qap_part
	$(MAKE) --no-print-directory $(ROUTED_ABSTRACT)/qap_part_$*.lib

abstract-qap_part-routed: final-qap_part
	$(MAKE) --no-print-directory $(addprefix $(ROUTED_ABSTRACT)/qap_part_,slow.lib typical.lib fast.lib)

# TILE CLOCK TREE, ROUTE AND FINISH
# From the clock tree on, the tile reads the routed partition's views, whose
# timing holds the partition's own tree. Each stage is reported like the
# partition's, with each corner's partition view, and with the arrivals of
# the clocks at the top's registers, its memories and its partitions.
TILE_RESULTS := $(call results,qap_tile)
TILE_LOGS := $(BUILD)/qap_tile/orfs/logs/asap7/qap_tile/base
TILE_REPORTS := $(BUILD)/qap_tile/reports
TILE_VIEWS := PARTITION_VIEWS=routed_abstract
TILE_ROUTED_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(ROUTED_ABSTRACT)/qap_part.lef

# $(1) stage, $(2) database, $(3) parasitics, $(4) the flow's logs of the
# stage, $(5) options of the summary
define report_tile_stage
	mkdir -p $(TILE_REPORTS)
	for corner in slow fast; do \
	  cd $(TILE_REPORTS) && CORNER=$$corner STAGE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(2) \
	    PARASITICS=$(3) SDC=$(BUILD)/qap_tile/inputs/flow.sdc REPORT=$(TILE_REPORTS)/$(1)_$$corner.rpt \
	    EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
	    EXTRA_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_$$corner.lib" \
	    PARTITION_REPORT=$(PART_REPORTS)/final_$$corner.rpt \
	    $(PNR_RUN) $(CURDIR)/flow/qap_tile/report_clocks.tcl > $(TILE_REPORTS)/$(1)_$$corner.log 2>&1 \
	    || { tail -20 $(TILE_REPORTS)/$(1)_$$corner.log; exit 1; }; \
	done
	python3 flow/common/stage_summary.py $(5) $(TILE_REPORTS)/$(1) $(4)
endef

.PHONY: cts-qap_tile route-qap_tile final-qap_tile

cts-qap_tile: place-qap_tile abstract-qap_part-routed
	$(call orfs,qap_tile) $(TILE_VIEWS) cts
	$(call report_tile_stage,cts,$(TILE_RESULTS)/4_cts.odb,placement,$(TILE_LOGS)/4_1_cts.log)

route-qap_tile: cts-qap_tile
	$(call orfs,qap_tile) $(TILE_VIEWS) route
	$(call report_tile_stage,global_route,$(TILE_RESULTS)/5_1_grt.odb,global_routing,$(TILE_LOGS)/5_1_grt.log)
	python3 tools/route_overflow.py $(TILE_LOGS)/5_1_grt.log $(TILE_REPORTS)/global_route.rpt
	$(call report_tile_stage,route,$(TILE_RESULTS)/5_route.odb,extract,$(TILE_LOGS)/5_2_route.log $(TILE_LOGS)/5_3_fillcell.log,--markers)

# The routed top against its RTL, with the partitions as black boxes
# compared at their pins. The sign-off's own comparison leaves some product
# bits resting on random cycles.
.PHONY: equivalence-qap_tile-final
equivalence-qap_tile-final: final-qap_tile
	$(call prove_equivalence,qap_tile,$(BUILD)/qap_tile/files.f,$(TILE_RESULTS)/6_final.v,$(BUILD)/qap_tile/synth/stages,$(BUILD)/qap_tile/equivalence_final)

# The tile's GDS holds the partition's GDS under each of the four instances.
final-qap_tile: route-qap_tile
	$(call orfs,qap_tile) $(TILE_VIEWS) finish
	python3 flow/common/keep_gds.py $(TILE_RESULTS)/6_final.gds $(BUILD)/qap_tile/final_gds \
	  $(TILE_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds
	$(call report_tile_stage,final,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_LOGS)/6_report.log $(TILE_LOGS)/6_1_merge.log)

# PICTURES
# The router draws no pictures, so OpenROAD draws them from the placed DEF,
# and each routed level from its final DEF.
qap_part_PIXELS := 350
qap_tile_PIXELS := 1050
qap_part_BLOCK_LEFS :=
qap_tile_BLOCK_LEFS := $(PART_ABSTRACT)/qap_part.lef
PYTHON_EXE ?= python3

doc/pictures/%_placed.png: $(BUILD)/%/placed.def flow/common/picture.tcl flow/common/shrink_picture.py
	mkdir -p doc/pictures
	cd $(BUILD)/$* && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=placed.def \
	  PICTURE=$(BUILD)/$*/placed_full.png BLOCK_LEFS="$($*_BLOCK_LEFS)" \
	  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/flow/common/picture.tcl > $*_picture.log 2>&1 \
	  || { tail -20 $*_picture.log; exit 1; }
	$(PYTHON_EXE) flow/common/shrink_picture.py $(BUILD)/$*/placed_full.png $@ $($*_PIXELS)

pictures: doc/pictures/qap_part_placed.png doc/pictures/qap_tile_placed.png \
  doc/pictures/qap_part_routed.png doc/pictures/qap_tile_routed.png

doc/pictures/qap_part_routed.png: $(call results,qap_part)/6_final.def flow/common/picture.tcl flow/common/shrink_picture.py
	mkdir -p doc/pictures
	cd $(BUILD)/qap_part && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< \
	  PICTURE=$(BUILD)/qap_part/routed_full.png BLOCK_LEFS= \
	  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/flow/common/picture.tcl > qap_part_routed_picture.log 2>&1 \
	  || { tail -20 qap_part_routed_picture.log; exit 1; }
	$(PYTHON_EXE) flow/common/shrink_picture.py $(BUILD)/qap_part/routed_full.png $@ $(qap_part_PIXELS)

doc/pictures/qap_tile_routed.png: $(TILE_RESULTS)/6_final.def flow/common/picture.tcl flow/common/shrink_picture.py
	mkdir -p doc/pictures
	cd $(BUILD)/qap_tile && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< \
	  PICTURE=$(BUILD)/qap_tile/routed_full.png BLOCK_LEFS=$(ROUTED_ABSTRACT)/qap_part.lef \
	  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/flow/common/picture.tcl > qap_tile_routed_picture.log 2>&1 \
	  || { tail -20 qap_tile_routed_picture.log; exit 1; }
	$(PYTHON_EXE) flow/common/shrink_picture.py $(BUILD)/qap_tile/routed_full.png $@ $(qap_tile_PIXELS)

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# CONTINUOUS INTEGRATION
# The partition through placement with its checks and equivalence proof,
# and for the tile's early sign-off run its synthesized netlist and the
# partition's views.
ci-flow:
	$(MAKE) --no-print-directory check-qap_part
	$(MAKE) --no-print-directory equivalence-qap_part
	$(MAKE) --no-print-directory abstract-qap_part
	$(MAKE) --no-print-directory synth-qap_tile

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(BUILD)/flow


include eco.mk
