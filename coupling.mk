# COUPLING ACROSS THE LEVELS
# Each level extracted alone misses the coupling of the top's M6 and M7 over
# a partition to the partition's own metal. Here the four partitions' routed
# layouts are placed into the top's as one flat layout, which is extracted
# once and timed with the same netlists and sessions as flat-timing.
COUPLING_BUILD := $(BUILD)/coupling
COUPLING_CASES := tests/cases/coupling
COUPLING_DEF := $(COUPLING_BUILD)/assembled.def
COUPLING_SPEF := $(COUPLING_BUILD)/parasitics/assembled.spef
COUPLING_TOP_DEF := $(BUILD)/qap_tile/orfs/results/asap7/qap_tile/base/6_final.def
COUPLING_PART_DEF := $(BUILD)/qap_part/orfs/results/asap7/qap_part/base/6_final.def
COUPLING_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
COUPLING_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) $(COUPLING_MACRO_LEFS)

# $(1) top DEF, $(2) partition DEF, $(3) output
assemble_def = python3 scripts/assemble_def.py --top $(1) --block qap_part=$(2) --lef $(COUPLING_LEFS) \
  --output $(3) > $(3).log

$(COUPLING_DEF): $(COUPLING_TOP_DEF) $(COUPLING_PART_DEF) scripts/assemble_def.py
	mkdir -p $(COUPLING_BUILD)
	$(call assemble_def,$(COUPLING_TOP_DEF),$(COUPLING_PART_DEF),$@) || { cat $@.log; rm -f $@; exit 1; }
	cat $@.log

# The extractor reports no open: a net whose wires do not meet comes out as
# two networks under one name. So each net's networks are counted from the
# SPEF, and its log is searched for messages of disconnected nets as well.
# The divider in a flattened name inside either level is then escaped, as
# the netlists have it.
COUPLING_OPEN := disconnected|not connected|no wires

$(COUPLING_SPEF): $(COUPLING_DEF) scripts/flat_extract.tcl scripts/escape_spef.py scripts/spef_opens.py
	mkdir -p $(COUPLING_BUILD)/parasitics
	cd $(COUPLING_BUILD)/parasitics && PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< \
	  EXTRA_LEFS="$(COUPLING_MACRO_LEFS)" LIBERTY="$(FLAT_SLOW_LIBS)" SPEF=$(COUPLING_BUILD)/parasitics/extracted.spef \
	  NETLIST=$(COUPLING_BUILD)/parasitics/assembled.v \
	  /usr/bin/time -v openroad -no_init -threads 1 -exit $(CURDIR)/scripts/flat_extract.tcl > extraction.log 2>&1 \
	  || { tail -20 extraction.log; exit 1; }
	messages=$$(grep -c -i -E '$(COUPLING_OPEN)' $(COUPLING_BUILD)/parasitics/extraction.log); \
	echo "$$messages messages of disconnected nets in $(COUPLING_BUILD)/parasitics/extraction.log"; \
	test $$messages -eq 0 || { grep -i -E '$(COUPLING_OPEN)' $(COUPLING_BUILD)/parasitics/extraction.log | head; exit 1; }
	$(call flat_step,python3 scripts/spef_opens.py $(COUPLING_BUILD)/parasitics/extracted.spef,$(COUPLING_BUILD)/parasitics/opens.txt)
	python3 scripts/escape_spef.py $(COUPLING_BUILD)/parasitics/extracted.spef --instances $(FLAT_INSTANCES) --output $@.partial
	mv $@.partial $@

# The sessions read the netlists that the flat extraction writes
.PHONY: flat-assembled flat-assembled-bad coupling-compare
flat-assembled: $(COUPLING_SPEF) $(FLAT_BUILD)/parasitics/qap_tile.spef $(FLAT_BUILD)/parasitics/qap_part.spef
	$(call flat_step,ENDPOINTS=1 $(call flat_timing,$(COUPLING_BUILD)/assembled,$(COUPLING_SPEF),$(FLAT_MODES) $(FLAT_SLOW) $(FLAT_FAST)),$(COUPLING_BUILD)/assembled.txt)

# The flat-timing sessions are run again here, since they write no slack of
# each endpoint. The comparison runs whatever their verdict.
coupling-compare: $(FLAT_SPEF)
	$(call flat_step,ENDPOINTS=1 $(call flat_timing,$(COUPLING_BUILD)/joined,$(FLAT_SPEF),$(FLAT_MODES) $(FLAT_SLOW) $(FLAT_FAST)),$(COUPLING_BUILD)/joined.txt); \
	python3 scripts/compare_endpoints.py --joined $(COUPLING_BUILD)/joined --assembled $(COUPLING_BUILD)/assembled \
	  --sessions func_slow func_fast shift_slow shift_fast --newer-than $(COUPLING_SPEF) \
	  --spef $(FLAT_SPEF) $(COUPLING_SPEF) --instances $(FLAT_INSTANCES) > $(COUPLING_BUILD)/compare.txt; \
	status=$$?; cat $(COUPLING_BUILD)/compare.txt; test $$status -eq 0

# Each check must fail on a bad input, for the reason that the input was
# made for: a partition instance with no layout given, a top net that reaches
# a pin that the partition does not have, a net whose networks do not meet,
# a flattened name outside the SPEF's name map, and a list of endpoints that
# stops short.
flat-assembled-bad:
	mkdir -p $(COUPLING_BUILD)/bad
	! $(call assemble_def,$(COUPLING_CASES)/no_layout.def,$(COUPLING_CASES)/qap_part.def,$(COUPLING_BUILD)/bad/no_layout.def)
	grep -q '^FAIL assembly: instance u_part1: master qap_spare has no LEF, and no DEF is given for it' \
	  $(COUPLING_BUILD)/bad/no_layout.def.log
	! $(call assemble_def,$(COUPLING_CASES)/wrong_pin.def,$(COUPLING_CASES)/qap_part.def,$(COUPLING_BUILD)/bad/wrong_pin.def)
	grep -q '^FAIL assembly: top net ring_data reaches u_part0 pin ring_in_data\[9\], which block qap_part does not have' \
	  $(COUPLING_BUILD)/bad/wrong_pin.def.log
	! python3 scripts/spef_opens.py $(COUPLING_CASES)/open_net.spef > $(COUPLING_BUILD)/bad/opens.txt
	grep -q '^FAIL opens: 1 nets fall apart' $(COUPLING_BUILD)/bad/opens.txt
	! python3 scripts/escape_spef.py $(COUPLING_CASES)/open_net.spef --instances u_part0 \
	  --output $(COUPLING_BUILD)/bad/escaped.spef > $(COUPLING_BUILD)/bad/escape.txt
	grep -q '^FAIL escape: .* line 25, a name outside the name map holds a divider' $(COUPLING_BUILD)/bad/escape.txt
	! python3 scripts/compare_endpoints.py --joined $(COUPLING_CASES)/truncated --assembled $(COUPLING_CASES)/truncated \
	  --sessions func_slow > $(COUPLING_BUILD)/bad/compare.txt
	grep -q '^FAIL comparison: .*func_slow/endpoints.txt is not complete' $(COUPLING_BUILD)/bad/compare.txt
