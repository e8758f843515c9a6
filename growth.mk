# CELL GROWTH
# The standard cells that each level gains after synthesis, by class and by
# the stage that added them, from the stage databases of the build.
GROWTH := $(BUILD)/growth
GROWTH_CASES := tests/cases/cell_growth/missing_stage

# $(1) level
cell_growth = RESULTS=$(call results,$(1)) SYNTHESIS=$(BUILD)/$(1)/synth/$(1).v DUMPS=$(GROWTH)/$(1) \
  $(PNR_RUN) scripts/cell_growth.tcl

.PHONY: cell-growth cell-growth-bad
cell-growth:
	mkdir -p $(GROWTH)
	for level in $(LEVELS); do \
	  $(call cell_growth,$$level) > $(GROWTH)/$$level.txt 2>&1 \
	    || { tail -20 $(GROWTH)/$$level.txt; exit 1; }; \
	  grep -v '^\[' $(GROWTH)/$$level.txt; \
	done

# Both readers must fail on the bad case: a stage left out and a cell that
# fits no class.
cell-growth-bad:
	mkdir -p $(GROWTH)/bad
	! python3 scripts/cell_growth.py $(GROWTH_CASES) --synthesis $(GROWTH_CASES)/synthesis.v > $(GROWTH)/bad/dumps.txt
	grep -q '^FAIL' $(GROWTH)/bad/dumps.txt
	! RESULTS=$(GROWTH_CASES) SYNTHESIS=$(GROWTH_CASES)/synthesis.v DUMPS=$(GROWTH)/bad/dumps \
	  $(PNR_RUN) scripts/cell_growth.tcl > $(GROWTH)/bad/databases.txt 2>&1
	grep -q 'FAIL' $(GROWTH)/bad/databases.txt

# MEMORY CLOCK GATES
# Gating checks at the memory gates' enables of each level, at SS and FF,
# on its routed database and parasitics in the functional mode.
qap_part_GATE_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
qap_tile_GATE_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/qap_part/routed_abstract/qap_part.lef
qap_part_GATE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
qap_tile_GATE_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(BUILD)/qap_part/routed_abstract/qap_part_$(1).lib

.PHONY: memory-gates
memory-gates:
	mkdir -p $(GROWTH)
	for level in $(LEVELS); do \
	  for corner in slow fast; do \
	    tag=$$(test $$corner = slow && echo SS || echo FF); \
	    libs="$(qap_part_GATE_LIBS)"; lefs="$(qap_part_GATE_LEFS)"; \
	    if [ $$level = qap_tile ]; then \
	      libs="$(call qap_tile_GATE_LIBS,$$corner)"; lefs="$(qap_tile_GATE_LEFS)"; \
	    fi; \
	    TAG=$$tag PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LEFS="$$lefs" EXTRA_LIBS="$$libs" \
	      DB=$(call results,$$level)/6_final.odb SPEF=$(call results,$$level)/6_final.spef \
	      SDC=$(SDC_DIR)/$${level}_func.sdc $(PNR_RUN) scripts/memory_gate_report.tcl \
	      > $(GROWTH)/gates_$${level}_$$tag.txt 2>&1 || { tail -5 $(GROWTH)/gates_$${level}_$$tag.txt; exit 1; }; \
	    echo "$$level $$tag"; grep -A8 '^memory clock gates' $(GROWTH)/gates_$${level}_$$tag.txt; \
	  done; \
	done
