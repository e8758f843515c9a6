# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command on
# each level, the partition first since the tile's run reads its verdict,
# and the project's own checks of what the command does not measure. The ECO
# rehearsal follows on copies of the routed levels, with its own sign-off
# runs and checks, and last the hand-off package.
SIGNOFF_BUILD := $(BUILD)/signoff_checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff_step = { $(2); } > $(SIGNOFF_BUILD)/$(1).log 2>&1 \
  && echo "PASS $(1)" >> $(SIGNOFF_BUILD)/results \
  || echo "FAIL $(1): see $(SIGNOFF_BUILD)/$(1).log" >> $(SIGNOFF_BUILD)/results; \
  tail -1 $(SIGNOFF_BUILD)/results

# SPARE CELLS
SPARE_LEFS = $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
spare_check = python3 scripts/check_spares.py --level $(1) --def $(2) --table flow/common/spares.tcl \
  $(SPARE_LEFS) $(addprefix --lef ,$(3))

signoff_spares = $(call spare_check,qap_part,$(PART_RESULTS)/6_final.def,$(qap_part_LEFS)); status=$$?; \
  $(call spare_check,qap_tile,$(TILE_RESULTS)/6_final.def,$(TILE_ROUTED_LEFS)) && test $$status -eq 0

# The partition without the cluster nearest to the most registers must fail
# the check for its reach.
spare_bad = python3 scripts/drop_spare_cluster.py $(1) $(2)/part_without_cluster.def \
  --table flow/common/spares.tcl $(SPARE_LEFS) \
  && { $(call spare_check,qap_part,$(2)/part_without_cluster.def,$(qap_part_LEFS)) > $(2)/spares_bad.out; \
  status=$$?; cat $(2)/spares_bad.out; test $$status -eq 1 \
  && grep -q "^FAIL qap_part spares: .*reach" $(2)/spares_bad.out; }

# The layouts are built first. The hand-off package is a step of its own,
# so that a failing flat check in it leaves the other steps to run.
.PHONY: signoff
signoff: final-qap_tile abstract-qap_part-routed
	@rm -rf $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_BUILD)
	@$(call signoff_step,signoff_qap_part,signoff run signoff/qap_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,signoff_qap_tile,signoff run signoff/qap_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,equivalence,$(MAKE) --no-print-directory equivalence-qap_part-final equivalence-qap_tile-final)
	@$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	@$(call signoff_step,scan_shift,bash tests/scan/run.sh)
	@$(call signoff_step,reset_unknowns,bash tests/xcheck/run.sh)
	@$(call signoff_step,latency,bash tests/latency/run.sh)
	@$(call signoff_step,cell_mix,python3 scripts/check_cell_mix.py $(PART_REPORTS)/final.rpt $(TILE_REPORTS)/final.rpt)
	@$(call signoff_step,cell_mix_bad,! python3 scripts/check_cell_mix.py tests/cases/cell_mix/over_limits.rpt)
	@$(call signoff_step,spares,$(signoff_spares))
	@$(call signoff_step,spares_bad,$(call spare_bad,$(PART_RESULTS)/6_final.def,$(SIGNOFF_BUILD)))
	@$(call signoff_step,eco,$(MAKE) --no-print-directory eco eco-wiring)
	@$(call signoff_step,signoff_qap_part_eco,signoff run signoff/qap_part_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,signoff_qap_tile_eco,signoff run signoff/qap_tile_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,scan_shift_eco,$(MAKE) --no-print-directory scan-eco)
	@$(call signoff_step,flat_timing_eco,$(MAKE) --no-print-directory flat-timing-eco)
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@passed=$$(grep -c '^PASS' $(SIGNOFF_BUILD)/results); \
	  failed=$$(grep -c '^FAIL' $(SIGNOFF_BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
