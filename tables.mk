# BUDGET TABLE
# Each partition group's split of the cycle and its slack on both sides of
# the partition's pins, and the tile's own ports against the requirements,
# from the routed build. The heading names the run and the commit.
TABLES := $(BUILD)/handoff/tables
TABLES_BAD := $(BUILD)/handoff_bad/tables
TABLE_THREADS ?= 4

HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)

# $(1) output folder, $(2) partition parasitics, $(3) partition constraints folder
budget_table = python3 scripts/budget_table.py --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT) \
  --netlist qap_part $(PART_RESULTS)/6_final.v --spef qap_part $(2) \
  --netlist qap_tile $(TILE_RESULTS)/6_final.v --spef qap_tile $(TILE_RESULTS)/6_final.spef \
  --sdc qap_part_func=$(3)/qap_part_func.sdc qap_part_shift=$(3)/qap_part_shift.sdc \
  qap_tile_func=$(SDC_DIR)/qap_tile_func.sdc qap_tile_shift=$(SDC_DIR)/qap_tile_shift.sdc \
  --liberty slow="$(FLAT_SLOW_LIBS)" fast="$(FLAT_FAST_LIBS)" \
  --abstract slow=$(ROUTED_ABSTRACT)/qap_part_slow.lib fast=$(ROUTED_ABSTRACT)/qap_part_fast.lib \
  --output $(1) --jobs $(TABLE_THREADS)

.PHONY: budget-table budget-table-bad
budget-table:
	mkdir -p $(TABLES)
	$(call budget_table,$(TABLES),$(PART_RESULTS)/6_final.spef,$(SDC_DIR)) > $(TABLES).log; \
	  status=$$?; cat $(TABLES).log; test $$status -eq 0

# The table must fail on a bad input, for the reason that the input was made
# for: the partition's parasitics missing, and the partition's constraints
# without the ring outputs' port delays. Its output stays out of the package,
# whose manifest lists every file there.
budget-table-bad:
	mkdir -p $(TABLES_BAD)/constraints
	! $(call budget_table,$(TABLES_BAD)/no_parasitics,$(TABLES_BAD)/missing.spef,$(SDC_DIR)) > $(TABLES_BAD)/no_parasitics.log
	cat $(TABLES_BAD)/no_parasitics.log
	grep -q '^FAIL qap_part .*: session ended with' $(TABLES_BAD)/no_parasitics.log
	cp $(SDC_DIR)/qap_part_func.sdc $(SDC_DIR)/qap_part_shift.sdc $(TABLES_BAD)/constraints/
	grep -v 'set_output_delay .*$$ring_outputs$$' $(SDC_DIR)/qap_part.sdc > $(TABLES_BAD)/constraints/qap_part.sdc
	! $(call budget_table,$(TABLES_BAD)/no_ring_outputs,$(PART_RESULTS)/6_final.spef,$(TABLES_BAD)/constraints) > $(TABLES_BAD)/no_ring_outputs.log
	cat $(TABLES_BAD)/no_ring_outputs.log
	grep -q '^FAIL qap_part func: group ring_out_\* has neither port delays nor a bound' $(TABLES_BAD)/no_ring_outputs.log

# SPARE TABLES
# Each level's spare clusters from its routed layout, and the partition's
# clusters at each of its instances in the tile. A level that fails the spare
# check gets no table, so the package cannot carry one from a failing layout.
.PHONY: spare-table
spare-table:
	mkdir -p $(TABLES)
	$(call spare_check,qap_part,$(PART_RESULTS)/6_final.def,$(qap_part_LEFS)) \
	  --sites-rst $(TABLES)/spares_qap_part.rst --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT)
	$(call spare_check,qap_tile,$(TILE_RESULTS)/6_final.def,$(TILE_ROUTED_LEFS)) \
	  --partition-sites $(PART_RESULTS)/6_final.def \
	  --sites-rst $(TABLES)/spares_qap_tile.rst --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT)
