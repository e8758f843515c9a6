# FLAT TIMING
# The tile is timed with each partition instance as the routed partition's
# netlist, in one session per mode and corner. Both levels are extracted
# afresh from their final DEF, and each netlist is written from the same
# database, so that the names of the two agree.
FLAT_BUILD := $(BUILD)/flat
FLAT_VARIANT := base
qap_part_FLAT_VARIANT = $(FLAT_VARIANT)
qap_tile_FLAT_VARIANT = $(FLAT_VARIANT)
FLAT_THREADS ?= 3
FLAT_CASES := tests/cases/flat
FLAT_INSTANCES := u_part0 u_part1 u_part2 u_part3
FLAT_TYPICAL_ONLY := fakeram7_64x256 fakeregfile_128x64
FLAT_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# $(1) corner tag of the cell libraries
flat_libs = $(foreach vt,R L SL,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)

FLAT_SLOW_LIBS := $(strip $(call flat_libs,SS) $(FLAT_MACRO_LIBS))
FLAT_FAST_LIBS := $(strip $(call flat_libs,FF) $(FLAT_MACRO_LIBS))

qap_part_FLAT_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
qap_tile_FLAT_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(BUILD)/qap_part/routed_abstract/qap_part.lef

# EXTRACTION
# $(1) level
define flat_extraction
$(FLAT_BUILD)/parasitics/$(1).spef: $(BUILD)/$(1)/orfs/results/asap7/$(1)/$($(1)_FLAT_VARIANT)/6_final.def scripts/flat_extract.tcl
	mkdir -p $(FLAT_BUILD)/parasitics
	cd $(FLAT_BUILD)/parasitics && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$$< \
	  EXTRA_LEFS="$($(1)_FLAT_LEFS)" LIBERTY="$(FLAT_SLOW_LIBS)" SPEF=$$@ NETLIST=$(FLAT_BUILD)/parasitics/$(1).v \
	  openroad -no_init -threads 1 -exit $(CURDIR)/scripts/flat_extract.tcl > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

$(foreach level,qap_part qap_tile,$(eval $(call flat_extraction,$(level))))

# The partition's parasitics are joined to the top's at each instance pin,
# since OpenSTA keeps those read with -path apart from the top's, and each
# net across a partition's edge would lose the wire on one side.
# $(1) instances, $(2) output
flat_merge = python3 scripts/merge_spef.py --top $(FLAT_BUILD)/parasitics/qap_tile.spef \
  --block $(FLAT_BUILD)/parasitics/qap_part.spef --instances $(1) --output $(2) > $(2).log \
  || { cat $(2).log; exit 1; }

FLAT_SPEF := $(FLAT_BUILD)/parasitics/flat.spef

$(FLAT_SPEF): $(FLAT_BUILD)/parasitics/qap_tile.spef $(FLAT_BUILD)/parasitics/qap_part.spef scripts/merge_spef.py
	$(call flat_merge,$(FLAT_INSTANCES),$@)

FLAT_SLOW := --liberty slow="$(FLAT_SLOW_LIBS)"
FLAT_FAST := --liberty fast="$(FLAT_FAST_LIBS)"
FLAT_MODES := --sdc func=$(SDC_DIR)/qap_tile_func.sdc --sdc shift=$(SDC_DIR)/qap_tile_shift.sdc

# $(1) output folder, $(2) parasitics, $(3) modes and corners
flat_timing = python3 scripts/flat_timing.py --top qap_tile \
  --netlists $(FLAT_BUILD)/parasitics/qap_tile.v $(FLAT_BUILD)/parasitics/qap_part.v \
  --spef $(2) --instances $(FLAT_INSTANCES) --typical-only $(FLAT_TYPICAL_ONLY) $(3) \
  --arrivals-session func:slow --arrivals-session func:fast --scan-enable-high shift=scan_en \
  --output $(1) --jobs $(FLAT_THREADS)

# The insertion of each clock counts from the tile's port. Each partition's
# own tree counts from its pin and is held to the budget that the partition's
# constraints give, within their tolerance. ring_clk is held to the same
# insertion and skew as clk. The clk tree must reach the clock pins of all 20
# memories: four SRAMs and 16 register files.
# $(1) arrivals, $(2) budget of clk in each partition, $(3) memories
clock_tree_check = python3 scripts/clock_tree_check.py $(1) --instances $(FLAT_INSTANCES) \
  --clock clk --clock ring_clk --max-insertion 600 --max-skew 100 --budget clk=$(2) --budget ring_clk=150 \
  --tolerance 25 --macros clk=$(3)

# $(1) command, $(2) its output
flat_step = { $(1) > $(2); status=$$?; cat $(2); test $$status -eq 0; }

FLAT_ARRIVALS := $(FLAT_BUILD)/timing/func_slow/clock_arrivals.txt
FLAT_WORST_PATHS := 20
FLAT_PASSED := $(FLAT_BUILD)/timing.passed
FLAT_INPUTS := $(FLAT_SPEF) $(wildcard $(SDC_DIR)/qap_tile*.sdc) $(FLAT_SLOW_LIBS) $(FLAT_FAST_LIBS) \
  scripts/flat_timing.py scripts/flat_timing.tcl scripts/clock_tree_check.py flat.mk

# One session per mode and corner serves both the check and the hand-off,
# so each also writes its worst paths over all path groups. The sessions run
# again only when an input has changed. The mark is left only when both
# checks pass, so that a failing verdict is never taken as up to date, and
# flat-timing prints the verdict whether the sessions ran or not.
$(FLAT_PASSED): $(FLAT_INPUTS)
	rm -f $@
	$(call flat_timing,$(FLAT_BUILD)/timing,$(FLAT_SPEF),$(FLAT_MODES) $(FLAT_SLOW) $(FLAT_FAST) --worst-paths $(FLAT_WORST_PATHS)) \
	  > $(FLAT_BUILD)/timing.txt; \
	timing=$$?; \
	$(call clock_tree_check,$(FLAT_ARRIVALS),200,20) > $(FLAT_BUILD)/clock_tree.txt; \
	test $$? -eq 0 -a $$timing -eq 0 || { cat $(FLAT_BUILD)/timing.txt $(FLAT_BUILD)/clock_tree.txt; exit 1; }
	touch $@

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_PASSED)
	@cat $(FLAT_BUILD)/timing.txt $(FLAT_BUILD)/clock_tree.txt

# Each check must fail on a bad input, for the reason that the input was
# made for: u_part3 left without its parasitics, a clock period too short
# for the layout, a partition budget of 100 ps on the arrivals that
# flat-timing wrote, and one memory more than the clock reaches.
flat-timing-bad: $(FLAT_SPEF)
	mkdir -p $(FLAT_BUILD)/bad
	$(call flat_merge,u_part0 u_part1 u_part2,$(FLAT_BUILD)/bad/three_instances.spef)
	! $(call flat_step,$(call flat_timing,$(FLAT_BUILD)/bad/no_parasitics,$(FLAT_BUILD)/bad/three_instances.spef,--sdc func=$(SDC_DIR)/qap_tile_func.sdc $(FLAT_SLOW)),$(FLAT_BUILD)/bad/no_parasitics.txt)
	grep -q '^FAIL func slow: unannotated: ' $(FLAT_BUILD)/bad/no_parasitics.txt
	! $(call flat_step,$(call flat_timing,$(FLAT_BUILD)/bad/short_period,$(FLAT_SPEF),--sdc func=$(FLAT_CASES)/qap_tile_func_short.sdc $(FLAT_SLOW)),$(FLAT_BUILD)/bad/short_period.txt)
	grep -q '^FAIL func slow: setup slack of clk is ' $(FLAT_BUILD)/bad/short_period.txt
	grep -q '^FAIL func slow: setup slack \(to\|from\) memory ' $(FLAT_BUILD)/bad/short_period.txt
	! $(call flat_step,$(call clock_tree_check,$(FLAT_ARRIVALS),100,20),$(FLAT_BUILD)/bad/budget.txt)
	grep -q '^FAIL clk u_part0: ' $(FLAT_BUILD)/bad/budget.txt
	! $(call flat_step,$(call clock_tree_check,$(FLAT_ARRIVALS),200,21),$(FLAT_BUILD)/bad/memories.txt)
	grep -q '^FAIL clk: 20 memories among the sinks, not 21' $(FLAT_BUILD)/bad/memories.txt
