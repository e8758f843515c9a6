# CLOCK LATENCY TABLE AND FLAT TIMING REPORTS
# What the hand-off package takes from flat timing: the clock latency of
# both levels at SS and FF, and for each mode and corner the session's
# summary with its worst setup and hold paths over all path groups.
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_CASES := tests/cases/handoff
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_CLOCK_ARRIVALS := $(FLAT_BUILD)/timing/func_slow/clock_arrivals.txt $(FLAT_BUILD)/timing/func_fast/clock_arrivals.txt
FLAT_EXCERPT := $(FLAT_BUILD)/flat_timing_excerpt.txt

# The budgets hold at SS only, as the partition's constraints state. At FF
# the table shows them beside the arrivals without a verdict.
# $(1) SS arrivals, $(2) FF arrivals, $(3) output without its suffix
clock_latency_table = python3 scripts/clock_latency_table.py --arrivals SS=$(1) --arrivals FF=$(2) \
  --instances $(FLAT_INSTANCES) --clock clk --clock ring_clk --budget clk=200 --budget ring_clk=150 \
  --tolerance 25 --judged-corner SS --srams clk=4 --register-files clk=4 \
  --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --rst $(3).rst --text $(3).txt

# $(1) folder of the sessions, $(2) sessions, $(3) worst paths of each check,
# $(4) the sessions' printed tables, $(5) output
flat_reports = python3 scripts/flat_reports.py --timing $(1) --sessions $(2) --count $(3) --verdict $(4) \
  --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) --output $(5)

# Both read what the flat-timing sessions wrote, the clock arrivals and the
# worst paths, and flat-timing's printed tables and verdict.
.PHONY: clock-table flat-reports flat-reports-bad
clock-table: $(FLAT_PASSED)
	$(call clock_latency_table,$(word 1,$(FLAT_CLOCK_ARRIVALS)),$(word 2,$(FLAT_CLOCK_ARRIVALS)),$(HANDOFF)/tables/clock_latency)

flat-reports: $(FLAT_PASSED)
	$(call flat_reports,$(FLAT_BUILD)/timing,$(FLAT_SESSIONS),$(FLAT_WORST_PATHS),$(FLAT_BUILD)/timing.txt,$(HANDOFF)/flat_timing) \
	  --excerpt $(FLAT_EXCERPT)

# Each check must fail on a bad input, for the reason that the input was
# made for: arrivals without u_part3's clock pin, arrivals cut short, and a
# session whose list of worst paths was cut short.
flat-reports-bad:
	mkdir -p $(FLAT_BUILD)/bad
	! $(call clock_latency_table,$(HANDOFF_CASES)/arrivals_no_part3.txt,$(HANDOFF_CASES)/arrivals_no_part3.txt,$(FLAT_BUILD)/bad/clock_latency) > $(FLAT_BUILD)/bad/no_part3.txt
	grep -q '^FAIL clock latency: SS clk u_part3: no arrival at its clock pin' $(FLAT_BUILD)/bad/no_part3.txt
	! $(call clock_latency_table,$(HANDOFF_CASES)/arrivals_cut.txt,$(HANDOFF_CASES)/arrivals_cut.txt,$(FLAT_BUILD)/bad/clock_latency) > $(FLAT_BUILD)/bad/cut.txt
	grep -q '^FAIL clock latency: FF arrivals: line [0-9]* not understood' $(FLAT_BUILD)/bad/cut.txt
	! $(call flat_reports,$(HANDOFF_CASES)/cut_paths,func_slow,2,$(HANDOFF_CASES)/cut_paths/timing.txt,$(FLAT_BUILD)/bad/flat_timing) > $(FLAT_BUILD)/bad/cut_paths.txt
	grep -q "^FAIL flat reports: .*worst_paths.txt does not end with 'end'" $(FLAT_BUILD)/bad/cut_paths.txt
