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

# Each domain's bar must fail once on a bad layout: the partition without
# the clk cluster nearest to the most registers, without ring clusters until
# a ring register is beyond 20 um, and with a ring spare flip-flop clocked
# from clk. A table without the ring clusters must stop the check.
spare_drop = python3 scripts/drop_spare_cluster.py $(1) $(2) --table flow/common/spares.tcl $(SPARE_LEFS) \
  $(addprefix --lef ,$(qap_part_LEFS))

spare_must_fail = { $(call spare_check,qap_part,$(1),$(qap_part_LEFS)) $(3) > $(2); status=$$?; cat $(2); test $$status -eq 1; }

spare_bad = $(call spare_drop,$(1),$(2)/part_without_cluster.def) \
  && $(call spare_must_fail,$(2)/part_without_cluster.def,$(2)/spares_bad.out) \
  && grep -Eq "^FAIL qap_part spares: (.*; )?clk reach [0-9.]+ um" $(2)/spares_bad.out \
  && $(call spare_drop,$(1),$(2)/part_without_ring_cluster.def) --domain ring_clk --beyond 20 \
  && $(call spare_must_fail,$(2)/part_without_ring_cluster.def,$(2)/spares_bad_ring.out) \
  && grep -Eq "^FAIL qap_part spares: (.*; )?ring_clk reach [0-9.]+ um" $(2)/spares_bad_ring.out \
  && python3 tests/cases/spares/ring_flop_on_clk.py $(1) $(2)/part_ring_flop_on_clk.def \
  && $(call spare_must_fail,$(2)/part_ring_flop_on_clk.def,$(2)/spares_bad_clock.out) \
  && grep -q "^qap_part: incomplete spare_ring_0: .*spare_ring_0_sdf0 CLK reaches clk, wanted ring_clk" $(2)/spares_bad_clock.out \
  && sed '/set ::qap_ring_spare_cells/,/^}/d' flow/common/spares.tcl > $(2)/spares_without_ring.tcl \
  && { python3 scripts/check_spares.py --level qap_part --def $(1) --table $(2)/spares_without_ring.tcl \
  $(SPARE_LEFS) $(addprefix --lef ,$(qap_part_LEFS)) > $(2)/spares_bad_table.out; status=$$?; \
  cat $(2)/spares_bad_table.out; test $$status -eq 1; } \
  && grep -q "^FAIL qap_part spares: cannot check, no ::qap_ring_spare_cells table" $(2)/spares_bad_table.out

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
	@$(call signoff_step,handoff_sdc_bad,$(MAKE) --no-print-directory handoff-sdc-bad)
	@passed=$$(grep -c '^PASS' $(SIGNOFF_BUILD)/results); \
	  failed=$$(grep -c '^FAIL' $(SIGNOFF_BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
