# FROZEN STATUS BIT
# Release 1.5 adds STATUS bit 3 to the routed top of release 1.4 by a
# metal-only ECO on its spare cells. The RTL and bench changes are patches
# that are applied to a copy of the checkout, whose RTL is synthesized for
# the equivalence proofs. A scripted stage applies the pin list of
# eco/frozen.eco to the routed top, and the flow finishes it as the variant
# frozen. The partition stays that of release 1.4.
FROZEN := $(BUILD)/frozen
FROZEN_SOURCE := $(FROZEN)/source
FROZEN_PATCHES := eco/frozen_rtl.patch eco/frozen_bench.patch
FROZEN_TREES := rtl tb model tests doc designs constraints
TILE_FROZEN := $(BUILD)/qap_tile/orfs/results/asap7/qap_tile/frozen
TILE_FROZEN_LOGS := $(BUILD)/qap_tile/orfs/logs/asap7/qap_tile/frozen
FROZEN_REPORTS := $(FROZEN)/reports

# PATCHED COPY
# The copy is made again when the content of the checkout's files or of a
# patch changes, and its files are rewritten only where their content does.
# Targets that read the copy make it first in a make call of its own, so
# that the rest of the build sees its files as they then are.
.PHONY: frozen-inputs frozen-source
frozen-inputs:
	mkdir -p $(FROZEN)
	git ls-files $(FROZEN_TREES) | xargs sha256sum > $(FROZEN)/source.list.new
	sha256sum $(FROZEN_PATCHES) >> $(FROZEN)/source.list.new
	$(call update,$(FROZEN)/source.list.new,$(FROZEN)/source.list)

$(FROZEN)/source.stamp: $(FROZEN)/source.list
	rm -rf $(FROZEN)/patched
	mkdir -p $(FROZEN)/patched $(FROZEN_SOURCE)
	git ls-files $(FROZEN_TREES) | rsync -a --files-from=- ./ $(FROZEN)/patched/
	for file in $(FROZEN_PATCHES); do patch -s -p1 -d $(FROZEN)/patched < $$file || exit 1; done
	rsync -rlc --delete $(FROZEN)/patched/ $(FROZEN_SOURCE)/
	rm -rf $(FROZEN)/patched
	touch $@

# The sign-off command runs from the checkout's root, so the copy's design
# description is given with paths from there.
$(FROZEN)/qap_tile_frozen.json: $(FROZEN)/source.stamp scripts/eco_design.py
	python3 scripts/eco_design.py $(FROZEN_SOURCE)/designs/qap_tile.json build/frozen/source $@.new
	$(call update,$@.new,$@)

frozen-source: frozen-inputs
	$(MAKE) --no-print-directory $(FROZEN)/qap_tile_frozen.json

# The model's tests and the bench on the patched copy.
.PHONY: frozen-model frozen-bench
frozen-model: frozen-source
	cd $(FROZEN_SOURCE) && python3 -m pytest -q model

frozen-bench: frozen-source
	cd $(FROZEN_SOURCE) && FLOW_HOME=$(FLOW_HOME) BENCH_BUILD=$(FROZEN)/bench bash tests/bench/run.sh

# SYNTHESIS OF THE PATCHED RTL
# For the equivalence proofs only. The layout keeps the netlist of 1.4.
FROZEN_RTL = $(addprefix $(FROZEN_SOURCE)/,$(call design_files,qap_tile))

$(FROZEN)/synth/qap_tile.v: $(FROZEN)/qap_tile_frozen.json $(SDC_DIR)/qap_tile_func.sdc tools/synth.tcl
	mkdir -p $(FROZEN)/synth
	python3 -c "import json; print('\n'.join(json.load(open('$(FROZEN)/qap_tile_frozen.json'))['files']))" \
	  | sed 's|^|$(CURDIR)/|' > $(FROZEN)/files.f
	$(call synthesize,qap_tile,$(FROZEN)/files.f,$(SDC_DIR)/qap_tile_func.sdc,$(FROZEN)/synth,qap_part)

.PHONY: synth-frozen
synth-frozen: frozen-source
	$(MAKE) --no-print-directory $(FROZEN)/synth/qap_tile.v

# ECO STAGE
# The stage's database stands where the flow's fill stage would leave it,
# so that the flow's final report and GDS merge finish it.
$(TILE_FROZEN)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef eco/frozen.eco eco/frozen.tcl $(QAP_ECO_ROUTE)
	mkdir -p $(TILE_FROZEN) $(FROZEN)/stage
	cd $(FROZEN)/stage && PLATFORM_DIR=$(PLATFORM_DIR) \
	  EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
	  EXTRA_LIBS_SLOW="$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_slow.lib" \
	  EXTRA_LIBS_FAST="$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_fast.lib" \
	  START=$(TILE_RESULTS)/6_final.odb START_SPEF=$(TILE_RESULTS)/6_final.spef SDC=$(BUILD)/qap_tile/inputs/flow.sdc \
	  ECO_PATCH=$(CURDIR)/eco/frozen.eco REPORT=$(FROZEN)/stage/frozen.rpt RESULT=$(FROZEN)/stage/frozen.odb \
	  $(PNR_RUN) $(CURDIR)/eco/frozen.tcl > $(FROZEN)/stage/frozen.log 2>&1 \
	  || { tail -20 $(FROZEN)/stage/frozen.log; exit 1; }
	cp $(TILE_RESULTS)/6_1_fill.sdc $(TILE_FROZEN)/6_1_fill.sdc
	cp $(FROZEN)/stage/frozen.odb $@

$(TILE_FROZEN)/6_final.odb: $(TILE_FROZEN)/6_1_fill.odb
	$(call orfs,qap_tile) $(TILE_VIEWS) FLOW_VARIANT=frozen do-6_report do-gds
	python3 flow/common/keep_gds.py $(TILE_FROZEN)/6_final.gds $(FROZEN)/final_gds \
	  $(TILE_FROZEN)/6_final.def $(PART_RESULTS)/6_final.gds

.PHONY: frozen-qap_tile
frozen-qap_tile: final-qap_tile abstract-qap_part-routed
	$(MAKE) --no-print-directory $(TILE_FROZEN)/6_final.odb
	$(call report_tile_stage,frozen,$(TILE_FROZEN)/6_final.odb,$(TILE_FROZEN)/6_final.spef,$(TILE_FROZEN_LOGS)/6_report.log $(TILE_FROZEN_LOGS)/6_1_merge.log)
