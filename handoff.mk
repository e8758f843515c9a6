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
  qap_part/qap_part.sdc qap_part/qap_part_func.sdc qap_part/qap_part_shift.sdc \
  qap_tile/qap_tile.gds qap_tile/qap_tile.v qap_tile/qap_tile.spef \
  qap_tile/qap_tile.sdc qap_tile/qap_tile_func.sdc qap_tile/qap_tile_shift.sdc \
  qap_tile/qap_tile.lef qap_tile/qap_tile_slow.lib qap_tile/qap_tile_typical.lib qap_tile/qap_tile_fast.lib
HANDOFF_TABLES := tables/budget.rst tables/budget.txt tables/clock_latency.rst tables/clock_latency.txt \
  tables/spares_qap_part.rst tables/spares_qap_tile.rst

.PHONY: handoff handoff-views handoff-bad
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
	cp $(SDC_DIR)/qap_part.sdc $(SDC_DIR)/qap_part_func.sdc $(SDC_DIR)/qap_part_shift.sdc $(HANDOFF)/qap_part/
	python3 scripts/gds_epoch.py $(TILE_RESULTS)/6_final.gds $(HANDOFF)/qap_tile/qap_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/qap_tile/qap_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/qap_tile/qap_tile.spef
	cp $(SDC_DIR)/qap_tile.sdc $(SDC_DIR)/qap_tile_func.sdc $(SDC_DIR)/qap_tile_shift.sdc $(HANDOFF)/qap_tile/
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
