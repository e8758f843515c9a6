# SIGN-OFF
# Every level from a clean checkout to GDS and the hand-off package, then the
# sign-off command on each level, the partition first since the tile's run
# reads its verdict, and the project's own checks of what the command does
# not measure.
SIGNOFF_BUILD := $(BUILD)/signoff_checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff_step = { $(2); } > $(SIGNOFF_BUILD)/$(1).log 2>&1 \
  && echo "PASS $(1)" >> $(SIGNOFF_BUILD)/results \
  || echo "FAIL $(1): see $(SIGNOFF_BUILD)/$(1).log" >> $(SIGNOFF_BUILD)/results; \
  tail -1 $(SIGNOFF_BUILD)/results

# The layouts are built first. The hand-off package is a step of its own,
# so that a failing flat check in it leaves the other steps to run.
.PHONY: signoff
signoff: final-qap_tile abstract-qap_part-routed
	@rm -rf $(SIGNOFF_BUILD)
	@mkdir -p $(SIGNOFF_BUILD)
	@$(call signoff_step,handoff,$(MAKE) --no-print-directory handoff)
	@$(call signoff_step,signoff_qap_part,signoff run signoff/qap_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,signoff_qap_tile,signoff run signoff/qap_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call signoff_step,equivalence,$(MAKE) --no-print-directory equivalence-qap_part-final equivalence-qap_tile-final)
	@$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing)
	@$(call signoff_step,scan_shift,bash tests/scan/run.sh)
	@$(call signoff_step,reset_unknowns,bash tests/xcheck/run.sh)
	@$(call signoff_step,latency,bash tests/latency/run.sh)
	@$(call signoff_step,cell_mix,python3 scripts/check_cell_mix.py $(PART_REPORTS)/final.rpt $(TILE_REPORTS)/final.rpt)
	@$(call signoff_step,cell_mix_bad,! python3 scripts/check_cell_mix.py tests/cases/cell_mix/over_limits.rpt)
	@passed=$$(grep -c '^PASS' $(SIGNOFF_BUILD)/results); \
	  failed=$$(grep -c '^FAIL' $(SIGNOFF_BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
