# CONTINUOUS INTEGRATION
# Every step runs, logs to its own file and records its outcome, so that one
# failure does not hide the others and the last line counts them all.
CI_BUILD := $(BUILD)/ci
CI_CASES := tests/cases/floorplan

ci_step = { $(2); } > $(CI_BUILD)/$(1).log 2>&1 \
  && echo "PASS $(1)" >> $(CI_BUILD)/results \
  || { echo "FAIL $(1): see $(CI_BUILD)/$(1).log" >> $(CI_BUILD)/results; tail -25 $(CI_BUILD)/$(1).log; }; \
  tail -1 $(CI_BUILD)/results

ci_model = python3 -m pytest -q model

ci_function = signoff run signoff/$(1).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff_$(1)

# The ring and reset runs again at the 1.0 ns clock of release 1.2, for its
# ratio of 10 clk cycles to a ring cycle.
ci_bench_1ns = PERIOD_NS=1.0 BENCH_BUILD=$(CI_BUILD)/bench_1ns bash tests/bench/run.sh \
  ring reset_core reset_ring reset_both target_status

ci_part_tb = BUILD_DIR=$(CI_BUILD)/part_tb THREADS=$(THREADS) bash tests/unit/part/run.sh

ci_ring_station = RING_STATION_OUT=$(CI_BUILD)/ring_station bash tests/unit/ring_station/run.sh

ci_reset_ports = BUILD_DIR=$(CI_BUILD)/reset_ports bash tests/unit/reset/run.sh

ci_flow = $(MAKE) --no-print-directory ci-flow THREADS=$(THREADS)

ci_early_part = signoff run signoff/qap_part.toml -j $(THREADS) \
  --early $(BUILD)/qap_part/placed.def --out $(CI_BUILD)/early_qap_part

ci_early_tile = signoff run signoff/qap_tile.toml -j $(THREADS) \
  --early $(BUILD)/qap_tile/synth/qap_tile.v --out $(CI_BUILD)/early_qap_tile

ci_floorplan = python3 scripts/check_floorplan.py --level qap_part \
  --def $(BUILD)/qap_part/placed.def --config flow/qap_part/config.mk \
  --netlist $(BUILD)/qap_part/synth/qap_part.v

# The floorplan check must fail on each hand-written bad floorplan, and for
# the reasons that the case was written for.
ci_bad_part = python3 scripts/check_floorplan.py --level qap_part --checks macros,pins \
  --def $(CI_CASES)/part_turned_macro.def > $(CI_BUILD)/bad_part.out; \
  status=$$?; cat $(CI_BUILD)/bad_part.out; test $$status -eq 1 \
  && grep -q "^FAIL macros: .* in W, wanted" $(CI_BUILD)/bad_part.out \
  && grep -q "^FAIL pins: .*elsewhere: ret_valid" $(CI_BUILD)/bad_part.out

ci_bad_tile = python3 scripts/check_floorplan.py --level qap_tile --checks macros,pins \
  --def $(CI_CASES)/tile_south_pin.def > $(CI_BUILD)/bad_tile.out; \
  status=$$?; cat $(CI_BUILD)/bad_tile.out; test $$status -eq 1 \
  && grep -q "^FAIL pins: no pin on the south edge; found unload_valid" $(CI_BUILD)/bad_tile.out \
  && grep -q "^FAIL macros: .*u_flow0.* in N, wanted MY" $(CI_BUILD)/bad_tile.out

ci_spares = $(call spare_check,qap_part,$(BUILD)/qap_part/placed.def,$(qap_part_LEFS))

.PHONY: ci
ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_BUILD)
	@$(call ci_step,model,$(ci_model))
	@$(call ci_step,function_qap_part,$(call ci_function,qap_part))
	@$(call ci_step,function_qap_tile,$(call ci_function,qap_tile))
	@$(call ci_step,bench_1ns,$(ci_bench_1ns))
	@$(call ci_step,part_tb,$(ci_part_tb))
	@$(call ci_step,ring_station,$(ci_ring_station))
	@$(call ci_step,reset_ports,$(ci_reset_ports))
	@$(call ci_step,flow,$(ci_flow))
	@$(call ci_step,early_qap_part,$(ci_early_part))
	@$(call ci_step,early_qap_tile,$(ci_early_tile))
	@$(call ci_step,floorplan_qap_part,$(ci_floorplan))
	@$(call ci_step,floorplan_bad_part,$(ci_bad_part))
	@$(call ci_step,floorplan_bad_tile,$(ci_bad_tile))
	@$(call ci_step,spares_qap_part,$(ci_spares))
	@$(call ci_step,spares_bad,$(call spare_bad,$(BUILD)/qap_part/placed.def,$(CI_BUILD)))
	@passed=$$(grep -c '^PASS' $(CI_BUILD)/results); \
	  failed=$$(grep -c '^FAIL' $(CI_BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0
