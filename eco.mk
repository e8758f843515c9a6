# STOP ON A TARGET COST
# Release 1.2 changes the top's function as an ECO on the routed top of
# release 1.1. The RTL, bench, model and document change is a patch that is
# applied to a copy of the checkout. The copy's RTL is synthesized for the
# equivalence proofs and as the source of the new logic, and a scripted stage
# brings that function to the routed top, which the flow then finishes.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/target_stop.patch
ECO_TREES := rtl tb model tests doc designs constraints
ECO_RESULTS := $(BUILD)/qap_tile/orfs/results/asap7/qap_tile/target
ECO_REPORTS := $(ECO)/reports
ECO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(ROUTED_ABSTRACT)/qap_part.lef
ECO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_slow.lib

# PATCHED COPY
# The copy is made again when the content of the checkout's files or of the
# patch changes, and its files are rewritten only where their content does.
# Targets that read the copy make it first in a make call of its own, so
# that the rest of the build sees its files as they then are.
.PHONY: eco-inputs
eco-inputs:
	mkdir -p $(ECO)
	git ls-files $(ECO_TREES) | xargs sha256sum > $(ECO)/source.list.new
	sha256sum $(ECO_PATCH) >> $(ECO)/source.list.new
	$(call update,$(ECO)/source.list.new,$(ECO)/source.list)

$(ECO)/source.stamp: $(ECO)/source.list
	rm -rf $(ECO)/patched
	mkdir -p $(ECO)/patched $(ECO_SOURCE)
	git ls-files $(ECO_TREES) | rsync -a --files-from=- ./ $(ECO)/patched/
	patch -s -p1 -d $(ECO)/patched < $(ECO_PATCH)
	rsync -rlc --delete $(ECO)/patched/ $(ECO_SOURCE)/
	rm -rf $(ECO)/patched
	touch $@

# The sign-off command runs from the checkout's root, so the copy's design
# description is given with paths from there.
$(ECO)/qap_tile_target.json: $(ECO)/source.stamp scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SOURCE)/designs/qap_tile.json build/eco/source $@.new
	$(call update,$@.new,$@)

.PHONY: eco-source bench-eco synth-eco eco-qap_tile final-qap_tile_target equivalence-qap_tile_target
eco-source: eco-inputs
	$(MAKE) --no-print-directory $(ECO)/qap_tile_target.json

bench-eco: eco-source
	cd $(ECO_SOURCE) && FLOW_HOME=$(FLOW_HOME) BENCH_BUILD=$(ECO)/bench bash tests/bench/run.sh

# SYNTHESIS OF THE PATCHED RTL
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(call design_files,qap_tile))
$(ECO_RTL):
	@test -f $@ || { echo "$@ is missing: make eco-source"; exit 1; }

$(ECO)/synth/qap_tile.v: $(ECO)/qap_tile_target.json $(ECO_RTL) $(SDC_DIR)/qap_tile_func.sdc tools/synth.tcl
	mkdir -p $(ECO)/synth
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO)/qap_tile_target.json'))['files']))" \
	  | sed 's|^|$(CURDIR)/|' > $(ECO)/files.f
	$(call synthesize,qap_tile,$(ECO)/files.f,$(SDC_DIR)/qap_tile_func.sdc,$(ECO)/synth,qap_part)

synth-eco: eco-source
	$(MAKE) --no-print-directory $(ECO)/synth/qap_tile.v

# SCAN OF THE ROUTED TOP
# The patched netlist has no scan. Each of its registers takes the scan
# master and chain link that it has in the routed top, so that the two
# netlists differ in function only.
$(ECO)/scan_map.txt: $(TILE_RESULTS)/6_final.odb flow/qap_tile_target/scan_map.tcl
	mkdir -p $(ECO)
	cd $(ECO) && PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(ECO_LEFS)" DATABASE=$< SCAN_MAP=$@ \
	  $(PNR_RUN) $(CURDIR)/flow/qap_tile_target/scan_map.tcl > $(ECO)/scan_map.log 2>&1 \
	  || { tail -20 $(ECO)/scan_map.log; exit 1; }

$(ECO)/overlay.v: $(ECO)/synth/qap_tile.v $(ECO)/scan_map.txt flow/qap_tile_target/scan_overlay.tcl flow/common/scan.tcl
	cd $(ECO) && PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(ECO_LEFS)" EXTRA_LIBS="$(ECO_LIBS)" \
	  NETLIST=$(ECO)/synth/qap_tile.v SCAN_MAP=$(ECO)/scan_map.txt FLOW_COMMON=$(CURDIR)/flow/common OVERLAY=$@ \
	  $(PNR_RUN) $(CURDIR)/flow/qap_tile_target/scan_overlay.tcl > $(ECO)/overlay.log 2>&1 \
	  || { tail -20 $(ECO)/overlay.log; exit 1; }

# ECO STAGE
# The stage's database stands where the flow's fill stage would leave it,
# so that the flow's final report and GDS merge finish it as a variant.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO)/overlay.v $(TILE_RESULTS)/6_final.odb flow/qap_tile_target/eco.tcl tools/eco_netlist.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cd $(ECO) && PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(ECO_LEFS)" EXTRA_LIBS="$(ECO_LIBS)" \
	  START=$(TILE_RESULTS)/6_final.odb QAP_ECO_NETLIST=$(CURDIR)/tools/eco_netlist.tcl ECO_NETLIST=$(ECO)/overlay.v \
	  REMOVED_FILLERS=$(ECO)/removed_fillers.txt REPORTS=$(ECO_REPORTS) RESULT=$(ECO)/eco.odb \
	  SDC=$(BUILD)/qap_tile/inputs/flow.sdc \
	  $(PNR_RUN) $(CURDIR)/flow/qap_tile_target/eco.tcl > $(ECO)/eco.log 2>&1 \
	  || { tail -20 $(ECO)/eco.log; exit 1; }
	cp $(TILE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO)/eco.odb $@

eco-qap_tile: eco-source final-qap_tile
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(call orfs,qap_tile) $(TILE_VIEWS) FLOW_VARIANT=target do-6_report do-gds
	python3 flow/common/keep_gds.py $(ECO_RESULTS)/6_final.gds $(ECO)/final_gds \
	  $(ECO_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds

final-qap_tile_target: eco-source final-qap_tile
	$(MAKE) --no-print-directory $(ECO_REPORTS)/final.rpt

$(ECO_REPORTS)/final.rpt: $(ECO_RESULTS)/6_final.odb flow/qap_tile/report_clocks.tcl flow/common/report_stage.tcl
	mkdir -p $(ECO_REPORTS)
	for corner in slow fast; do \
	  cd $(ECO_REPORTS) && CORNER=$$corner STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(ECO_RESULTS)/6_final.odb \
	    PARASITICS=$(ECO_RESULTS)/6_final.spef SDC=$(BUILD)/qap_tile/inputs/flow.sdc REPORT=$(ECO_REPORTS)/final_$$corner.rpt \
	    EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
	    EXTRA_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_$$corner.lib" \
	    PARTITION_REPORT=$(PART_REPORTS)/final_$$corner.rpt \
	    $(PNR_RUN) $(CURDIR)/flow/qap_tile/report_clocks.tcl > $(ECO_REPORTS)/final_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_REPORTS)/final_$$corner.log; exit 1; }; \
	done
	python3 flow/common/stage_summary.py $(ECO_REPORTS)/final \
	  $(BUILD)/qap_tile/orfs/logs/asap7/qap_tile/target/6_report.log $(BUILD)/qap_tile/orfs/logs/asap7/qap_tile/target/6_1_merge.log

# The ECO's netlist against the patched RTL.
equivalence-qap_tile_target: final-qap_tile_target
	$(call prove_equivalence,qap_tile,$(ECO)/files.f,$(ECO_RESULTS)/6_final.v,$(ECO)/synth/stages,$(ECO)/equivalence)

# PICTURE
doc/pictures/qap_tile_target_routed.png: $(ECO_RESULTS)/6_final.def flow/common/picture.tcl flow/common/shrink_picture.py
	mkdir -p doc/pictures
	cd $(ECO) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< \
	  PICTURE=$(ECO)/routed_full.png BLOCK_LEFS=$(ROUTED_ABSTRACT)/qap_part.lef \
	  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/flow/common/picture.tcl > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
	$(PYTHON_EXE) flow/common/shrink_picture.py $(ECO)/routed_full.png $@ $(qap_tile_PIXELS)
