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

$(FROZEN)/synth/qap_tile.v: $(FROZEN)/qap_tile_frozen.json $(FROZEN)/source.stamp $(SDC_DIR)/qap_tile_func.sdc tools/synth.tcl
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
	  ROUTED_SPEF=$(FROZEN)/stage/frozen.spef \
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

# The ECO's routed netlist against the patched RTL.
.PHONY: equivalence-frozen
# In the proof's copy of the netlist the spare flip-flops take the names
# that the patched synthesis gave their registers.
equivalence-frozen: synth-frozen frozen-qap_tile
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tools/equivalence.py qap_tile $(FROZEN)/files.f $(TILE_FROZEN)/6_final.v \
	  $(FROZEN)/synth/stages $(FROZEN)/equivalence $(THREADS) eco/frozen_registers.txt \
	  > $(FROZEN)/equivalence.log 2>&1 || { tail -20 $(FROZEN)/equivalence.log; exit 1; }
	grep -h Verdict $(FROZEN)/equivalence/eqcheck.log $(FROZEN)/equivalence.log | tail -1

# BASE OF RELEASE 1.4
# The rebuilt base must equal the views of release 1.4's hand-off manifest
# before the ECO starts. Runs repeat exactly only at one thread count, so
# the check names that of release 1.4's run (r22).
RELEASE_1_4_THREADS := 8
BASE_CHECK := $(BUILD)/base_check
BASE_VIEWS = qap_part/qap_part.gds=$(BASE_CHECK)/qap_part.gds qap_part/qap_part.v=$(PART_RESULTS)/6_final.v \
  qap_part/qap_part.spef=$(PART_RESULTS)/6_final.spef qap_part/qap_part.lef=$(ROUTED_ABSTRACT)/qap_part.lef \
  $(foreach corner,slow typical fast,qap_part/qap_part_$(corner).lib=$(ROUTED_ABSTRACT)/qap_part_$(corner).lib) \
  qap_tile/qap_tile.gds=$(BASE_CHECK)/qap_tile.gds qap_tile/qap_tile.v=$(TILE_RESULTS)/6_final.v \
  qap_tile/qap_tile.spef=$(TILE_RESULTS)/6_final.spef qap_tile/qap_tile.lef=$(BASE_CHECK)/abstract/qap_tile.lef
base_check = python3 scripts/check_base.py --manifest eco/release_1.4.manifest --release-threads $(RELEASE_1_4_THREADS)

.PHONY: base-check base-check-bad
base-check: final-qap_tile abstract-qap_part-routed
	rm -rf $(BASE_CHECK)
	mkdir -p $(BASE_CHECK)/abstract
	python3 scripts/gds_epoch.py $(PART_RESULTS)/6_final.gds $(BASE_CHECK)/qap_part.gds
	python3 scripts/gds_epoch.py $(TILE_RESULTS)/6_final.gds $(BASE_CHECK)/qap_tile.gds
	grep -v set_driving_cell $(SDC_DIR)/qap_tile.sdc > $(BASE_CHECK)/abstract/qap_tile.sdc
	cp $(SDC_DIR)/qap_tile_func.sdc $(BASE_CHECK)/abstract/
	cd $(BASE_CHECK)/abstract && CORNER=slow PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(TILE_RESULTS)/6_final.odb \
	  PARASITICS=$(TILE_RESULTS)/6_final.spef SDC=$(BASE_CHECK)/abstract/qap_tile_func.sdc \
	  EXTRA_LEFS="$(TILE_ROUTED_LEFS)" EXTRA_LIBS="$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_slow.lib" \
	  $(PNR_RUN) $(CURDIR)/flow/qap_tile/abstract.tcl > $(BASE_CHECK)/abstract/slow.log 2>&1 \
	  || { tail -20 $(BASE_CHECK)/abstract/slow.log; exit 1; }
	$(base_check) --threads $(THREADS) $(BASE_VIEWS)

# The check must fail at another thread count, and on a view that differs.
base-check-bad:
	mkdir -p $(BASE_CHECK)/bad
	! $(base_check) --threads 4 qap_tile/qap_tile.v=$(TILE_RESULTS)/6_final.v > $(BASE_CHECK)/bad/threads.txt
	grep -q '^FAIL base: built on 4 threads, the release.s run used 8' $(BASE_CHECK)/bad/threads.txt
	head -c 100000 $(TILE_RESULTS)/6_final.v > $(BASE_CHECK)/bad/cut.v
	! $(base_check) --threads $(RELEASE_1_4_THREADS) qap_tile/qap_tile.v=$(BASE_CHECK)/bad/cut.v > $(BASE_CHECK)/bad/cut.txt
	grep -q '^FAIL base: qap_tile/qap_tile.v differs' $(BASE_CHECK)/bad/cut.txt

# CHECKS OF THE ECO
# Only V1, M2, V2, M3, V3 and M4 of the top may differ from the base.
.PHONY: frozen-wiring scan-frozen reset-frozen latency-frozen flat-timing-frozen
frozen-wiring: frozen-qap_tile
	python3 scripts/compare_wiring.py $(TILE_RESULTS)/6_final.def $(TILE_FROZEN)/6_final.def
	$(PYTHON_EXE) scripts/compare_masks.py $(LAYER_MAP) $(TILE_RESULTS)/6_final.gds $(TILE_FROZEN)/6_final.gds \
	  --allowed V1 M2 V2 M3 V3 M4

scan-frozen: frozen-qap_tile
	BUILD_DIR=$(BUILD)/scan_frozen TILE_NETLIST=$(TILE_FROZEN)/6_final.v bash tests/scan/run.sh

# FROZEN must be known, and 0, after reset, in the patched RTL and in the
# ECO's netlist. The partition is that of release 1.4.
reset-frozen: frozen-qap_tile frozen-source
	BUILD_DIR=$(BUILD)/xcheck_frozen LEVELS=tile RTL=$(FROZEN_SOURCE)/rtl TILE_NETLIST=$(TILE_FROZEN)/6_final.v \
	  FROZEN_RTL=dut.u_top.u_registers.frozen FROZEN_NETLIST=dut.scan_spare_21_sdf1_QN bash tests/xcheck/run.sh

# The latency bench reads the RTL's own signals, so it runs on the patched
# RTL.
latency-frozen: frozen-source
	bash tests/latency/run.sh $(FROZEN_SOURCE)/rtl

# Flat timing and the clock check with the ECO's top and the partition of
# release 1.4 in all four places.
flat-timing-frozen: frozen-qap_tile
	$(MAKE) --no-print-directory flat-timing qap_tile_FLAT_VARIANT=frozen FLAT_BUILD=$(BUILD)/flat_frozen

# Load and slack of each tapped net in the base and in the ECO, for the
# plan's timing table, with the flow's constraints.
.PHONY: frozen-taps
frozen-taps: frozen-qap_tile
	mkdir -p $(FROZEN)/taps
	for variant in base frozen; do for corner in slow fast; do \
	  cd $(FROZEN)/taps && CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
	    EXTRA_LIBS="$(FAKERAM_LIB) $(ROUTED_ABSTRACT)/qap_part_$$corner.lib" \
	    DATABASE=$(BUILD)/qap_tile/orfs/results/asap7/qap_tile/$$variant/6_final.odb \
	    PARASITICS=$(BUILD)/qap_tile/orfs/results/asap7/qap_tile/$$variant/6_final.spef \
	    SDC=$(BUILD)/qap_tile/inputs/flow.sdc ECO_PATCH=$(CURDIR)/eco/frozen.eco \
	    $(PNR_RUN) $(CURDIR)/scripts/eco_taps.tcl > $(FROZEN)/taps/$${variant}_$$corner.log 2>&1 \
	    || { tail -20 $(FROZEN)/taps/$${variant}_$$corner.log; exit 1; }; \
	  grep "^$$corner " $(FROZEN)/taps/$${variant}_$$corner.log | sed "s/^/$$variant /"; \
	done; done

# Picture of the ECO's changes around clusters 21 and 25: the XOR of the
# base and ECO streams on M2 (blue), M3 (green), M4 (red) and their vias,
# over the ECO's M1 in grey.
doc/pictures/qap_tile_frozen_eco.png: $(TILE_FROZEN)/6_final.gds $(TILE_RESULTS)/6_final.gds scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(LAYER_MAP) $(TILE_RESULTS)/6_final.gds $(TILE_FROZEN)/6_final.gds $@ 218 55 258 95 800
