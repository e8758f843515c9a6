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
