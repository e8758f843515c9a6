# HAND-OFF PACKAGE
# What chip integration takes: each level's GDS, netlist, parasitics and
# constraints, the partition's abstract with a timing view per corner, the
# budget, clock-latency and spare-cell tables, the flat timing reports and a
# manifest.
# The kit's extraction rules hold one corner, so each level has one SPEF,
# which every timing corner reads.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!runs' ':!doc' || echo -modified)

HANDOFF_VIEWS := qap_part/qap_part.gds qap_part/qap_part.v qap_part/qap_part.spef qap_part/qap_part.lef \
  qap_part/qap_part_slow.lib qap_part/qap_part_typical.lib qap_part/qap_part_fast.lib \
  qap_part/qap_part_func.sdc qap_part/qap_part_shift.sdc \
  qap_tile/qap_tile.gds qap_tile/qap_tile.v qap_tile/qap_tile.spef \
  qap_tile/qap_tile_func.sdc qap_tile/qap_tile_shift.sdc \
  qap_tile/qap_tile.lef qap_tile/qap_tile_slow.lib qap_tile/qap_tile_typical.lib qap_tile/qap_tile_fast.lib
HANDOFF_TABLES := tables/budget.rst tables/budget.txt tables/clock_latency.rst tables/clock_latency.txt \
  tables/spares_qap_part.rst tables/spares_qap_tile.rst

.PHONY: handoff handoff-views handoff-bad handoff-sdc handoff-sdc-bad
handoff-views: final-qap_tile abstract-qap_part-routed
	rm -rf $(HANDOFF)/qap_part $(HANDOFF)/qap_tile
	mkdir -p $(HANDOFF)/qap_part $(HANDOFF)/qap_tile
	python3 scripts/gds_epoch.py $(PART_RESULTS)/6_final.gds $(HANDOFF)/qap_part/qap_part.gds
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/qap_part/qap_part.v
	cp $(PART_RESULTS)/6_final.spef $(HANDOFF)/qap_part/qap_part.spef
	cp $(ROUTED_ABSTRACT)/qap_part.lef $(HANDOFF)/qap_part/qap_part.lef
	for corner in slow typical fast; do \
	  cp $(ROUTED_ABSTRACT)/qap_part_$$corner.lib $(HANDOFF)/qap_part/qap_part_$$corner.lib; \
	done
	python3 scripts/gds_epoch.py $(TILE_RESULTS)/6_final.gds $(HANDOFF)/qap_tile/qap_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/qap_tile/qap_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/qap_tile/qap_tile.spef
	$(MAKE) --no-print-directory handoff-sdc
	mkdir -p $(HANDOFF)_abstract
	grep -v set_driving_cell $(SDC_DIR)/qap_tile.sdc > $(HANDOFF)_abstract/qap_tile.sdc
	cp $(SDC_DIR)/qap_tile_func.sdc $(HANDOFF)_abstract/
	for corner in slow typical fast; do \
	  cd $(HANDOFF)/qap_tile && CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) DATABASE=$(TILE_RESULTS)/6_final.odb \
	    PARASITICS=$(TILE_RESULTS)/6_final.spef SDC=$(HANDOFF)_abstract/qap_tile_func.sdc \
	    EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
	    EXTRA_LIBS="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_$$corner.lib" \
	    $(PNR_RUN) $(CURDIR)/flow/qap_tile/abstract.tcl > $(HANDOFF)_abstract/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)_abstract/$$corner.log; exit 1; }; \
	done

# CONSTRAINT VIEWS
# The project's constraints source the sign-off installation, whose procs
# choose the reference pin of every port delay from the registers loaded at
# read time. Each view is what the timer holds once a mode's constraints
# are read on the routed level at the slow and the fast corner, so that
# every reference pin is written out by name. Each view is then read where
# the installation is hidden, and must set every port delay and give the
# worst slack of every group of ports and every pair of clocks within
# 0.1 ps of the project's constraints. Hiding the installation needs root.
HANDOFF_SDC := $(HANDOFF)_sdc
SIGNOFF_INSTALLATION := /opt/signoff

# Inputs bounded by set_max_delay in place of a port delay
HANDOFF_SDC_UNTIMED_qap_part := rst_n ring_rst_n part_id
HANDOFF_SDC_UNTIMED_qap_tile := rst_n ring_rst_n

handoff_sdc_level_qap_part = LEVEL=qap_part NETLIST=$(PART_RESULTS)/6_final.v SPEF=$(PART_RESULTS)/6_final.spef \
  EXTRA_LEFS="$(qap_part_LEFS)" EXTRA_LIBS_SLOW="$(qap_part_LIBS)" EXTRA_LIBS_FAST="$(qap_part_LIBS)"
handoff_sdc_level_qap_tile = LEVEL=qap_tile NETLIST=$(TILE_RESULTS)/6_final.v SPEF=$(TILE_RESULTS)/6_final.spef \
  EXTRA_LEFS="$(TILE_ROUTED_LEFS)" \
  EXTRA_LIBS_SLOW="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_slow.lib" \
  EXTRA_LIBS_FAST="$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(ROUTED_ABSTRACT)/qap_part_fast.lib"

# $(1) level, $(2) constraints, $(3) output folder
handoff_sdc_session = $(handoff_sdc_level_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(2) OUTPUT=$(3) \
  openroad -no_init -threads $(THREADS) -exit $(CURDIR)/scripts/handoff_sdc.tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }

# $(1) command, run where the installation is an empty folder
without_signoff = unshare -m --propagation private sh -c 'mount -t tmpfs none $(SIGNOFF_INSTALLATION) \
  && test ! -e $(SIGNOFF_INSTALLATION)/sdc.tcl && $(1)'

# $(1) level, $(2) mode, $(3) name of the check, $(4) constraints read,
# $(5) folder of their session
handoff_sdc_check = python3 scripts/handoff_sdc.py check --name $(3) --view $(4) --results $(5) \
  --reference $(HANDOFF_SDC)/$(1)_$(2)_project --untimed $(HANDOFF_SDC_UNTIMED_$(1)) --table $(5)/slacks.txt

# $(1) level, $(2) mode
define handoff_sdc_view
	$(call handoff_sdc_session,$(1),$(CURDIR)/$(SDC_DIR)/$(1)_$(2).sdc,$(HANDOFF_SDC)/$(1)_$(2)_project)
	python3 scripts/handoff_sdc.py view --results $(HANDOFF_SDC)/$(1)_$(2)_project --level $(1) --mode $(2) \
	  --source $(SDC_DIR)/$(1)_$(2).sdc --output $(HANDOFF)/$(1)/$(1)_$(2).sdc
	$(call without_signoff,$(call handoff_sdc_session,$(1),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(HANDOFF_SDC)/$(1)_$(2)_view))
	$(call handoff_sdc_check,$(1),$(2),$(1)_$(2),$(HANDOFF)/$(1)/$(1)_$(2).sdc,$(HANDOFF_SDC)/$(1)_$(2)_view)
endef

handoff-sdc:
	rm -rf $(HANDOFF_SDC)
	mkdir -p $(HANDOFF_SDC) $(HANDOFF)/qap_part $(HANDOFF)/qap_tile
	$(call handoff_sdc_view,qap_part,func)
	$(call handoff_sdc_view,qap_part,shift)
	$(call handoff_sdc_view,qap_tile,func)
	$(call handoff_sdc_view,qap_tile,shift)

# The check must fail on the project's own constraints, whose read stops
# where the installation is missing, and on the tile's view without the
# output delay -max of unload_valid. Both run after handoff-sdc.
handoff-sdc-bad:
	rm -rf $(HANDOFF_SDC)_bad
	mkdir -p $(HANDOFF_SDC)_bad
	$(call without_signoff,$(call handoff_sdc_session,qap_tile,$(CURDIR)/$(SDC_DIR)/qap_tile_func.sdc,$(HANDOFF_SDC)_bad/project))
	! $(call handoff_sdc_check,qap_tile,func,qap_tile_func_project,$(SDC_DIR)/qap_tile_func.sdc,$(HANDOFF_SDC)_bad/project) \
	  > $(HANDOFF_SDC)_bad/project.txt
	cat $(HANDOFF_SDC)_bad/project.txt
	grep -q '^FAIL sdc qap_tile_func_project: the read stops: .*$(SIGNOFF_INSTALLATION)/sdc.tcl' $(HANDOFF_SDC)_bad/project.txt
	grep -v '^set_output_delay .* -max .*\[get_ports {unload_valid}\]$$' $(HANDOFF)/qap_tile/qap_tile_func.sdc \
	  > $(HANDOFF_SDC)_bad/no_unload_valid.sdc
	test $$(diff $(HANDOFF)/qap_tile/qap_tile_func.sdc $(HANDOFF_SDC)_bad/no_unload_valid.sdc | grep -c '^<') -eq 1
	$(call without_signoff,$(call handoff_sdc_session,qap_tile,$(HANDOFF_SDC)_bad/no_unload_valid.sdc,$(HANDOFF_SDC)_bad/no_unload_valid))
	! $(call handoff_sdc_check,qap_tile,func,qap_tile_func_no_unload_valid,$(HANDOFF_SDC)_bad/no_unload_valid.sdc,$(HANDOFF_SDC)_bad/no_unload_valid) \
	  > $(HANDOFF_SDC)_bad/no_unload_valid.txt
	cat $(HANDOFF_SDC)_bad/no_unload_valid.txt
	grep -q '^FAIL sdc qap_tile_func_no_unload_valid: unload_valid has no output delay -max$$' $(HANDOFF_SDC)_bad/no_unload_valid.txt

# The tables and reports name the run and the commit that they come from.
handoff: handoff-views budget-table clock-table flat-reports spare-table
	python3 scripts/manifest.py $(HANDOFF) --run $(HANDOFF_RUN) --commit $(HANDOFF_COMMIT) \
	  --expect $(HANDOFF_VIEWS) $(HANDOFF_TABLES) flat_timing/index.txt --output $(HANDOFF)/MANIFEST.txt
	cat $(HANDOFF)/MANIFEST.txt

# A release keeps in the documents the manifest of the package that it
# built, its tables and the head of the flat timing index, each as its
# generator wrote it. Nothing is built again, so that the copies come from
# the same run as the manifest.
.PHONY: handoff-doc
handoff-doc:
	mkdir -p doc/handoff
	cp $(HANDOFF)/MANIFEST.txt doc/handoff_manifest.txt
	cp $(HANDOFF)/tables/budget.rst $(HANDOFF)/tables/clock_latency.rst $(FLAT_EXCERPT) doc/handoff/
	cp $(HANDOFF)/tables/spares_qap_part.rst $(HANDOFF)/tables/spares_qap_tile.rst doc/handoff/

# Each check must fail on a bad input: a GDS stream cut short, and a
# package that lacks a view.
handoff-bad:
	mkdir -p $(HANDOFF)_bad/empty
	head -c 100000 $(PART_RESULTS)/6_final.gds > $(HANDOFF)_bad/cut.gds
	! python3 scripts/gds_epoch.py $(HANDOFF)_bad/cut.gds $(HANDOFF)_bad/out.gds > $(HANDOFF)_bad/gds.txt
	grep -q '^FAIL gds: ' $(HANDOFF)_bad/gds.txt
	! python3 scripts/manifest.py $(HANDOFF)_bad/empty --run bad --commit bad --expect qap_part/qap_part.gds \
	  --output $(HANDOFF)_bad/MANIFEST.txt > $(HANDOFF)_bad/manifest.txt
	grep -q '^FAIL manifest: qap_part/qap_part.gds is missing' $(HANDOFF)_bad/manifest.txt
