# SPARES OF THE FROZEN ECO
# The spare check on the ECO's routed top, with the cells of its pin list
# taken as used. The layout is read where the flow leaves it and is never
# built from here, so a missing layout stops the check.
SPARES_FROZEN = $(FROZEN)/spares
SPARE_TABLE_FROZEN ?= $(FROZEN)/tables/spares_qap_tile.rst

frozen_spare_check = $(call spare_check,qap_tile,$(TILE_FROZEN)/6_final.def,$(TILE_ROUTED_LEFS))
frozen_layout = test -f $(TILE_FROZEN)/6_final.def || { echo "FAIL qap_tile spares: no layout $(TILE_FROZEN)/6_final.def"; exit 1; }

.PHONY: spares-frozen spares-frozen-bad spare-table-frozen
spares-frozen:
	@$(frozen_layout)
	mkdir -p $(SPARES_FROZEN)
	$(frozen_spare_check) --used eco/frozen.eco > $(SPARES_FROZEN)/frozen.log; \
	  status=$$?; cat $(SPARES_FROZEN)/frozen.log; test $$status -eq 0

# Bad cases
# Without the pin list, the two used clusters must fail on their ties. With
# cluster 25's pins left out of the list, that cluster alone must fail. A
# pin list that names a spare cell the layout lacks, a cluster it lacks or
# a cell it lacks, or a spare pin that the layout did not join, must fail
# on that line.
spares-frozen-bad:
	@$(frozen_layout)
	mkdir -p $(SPARES_FROZEN)/bad
	! $(frozen_spare_check) > $(SPARES_FROZEN)/bad/no_pin_list.log
	cat $(SPARES_FROZEN)/bad/no_pin_list.log
	grep -q '^FAIL qap_tile spares: 2 incomplete clusters' $(SPARES_FROZEN)/bad/no_pin_list.log
	grep -q '^qap_tile: incomplete spare_21: .* on eco_quiet_next_n, wanted spare_21_low' $(SPARES_FROZEN)/bad/no_pin_list.log
	grep -q '^qap_tile: incomplete spare_25: ' $(SPARES_FROZEN)/bad/no_pin_list.log
	grep -v '^spare_25_' eco/frozen.eco > $(SPARES_FROZEN)/bad/without_cluster_25.eco
	! $(frozen_spare_check) --used $(SPARES_FROZEN)/bad/without_cluster_25.eco > $(SPARES_FROZEN)/bad/without_cluster_25.log
	cat $(SPARES_FROZEN)/bad/without_cluster_25.log
	grep -q '^FAIL qap_tile spares: 1 incomplete cluster besides those used' $(SPARES_FROZEN)/bad/without_cluster_25.log
	grep -q '^qap_tile: incomplete spare_25: spare_25_ao0 A1 on _14658_' $(SPARES_FROZEN)/bad/without_cluster_25.log
	for case in not_a_spare:'is not a spare of spare_21' no_cluster:'in no cluster of the layout' \
	  unknown_cell:'is not a spare and not in the layout' not_joined:'on spare_21_low in the layout, _06423_ in the pin list'; do \
	  name=$${case%%:*}; cat eco/frozen.eco tests/cases/spares_eco/$$name.eco > $(SPARES_FROZEN)/bad/$$name.eco; \
	  ! $(frozen_spare_check) --used $(SPARES_FROZEN)/bad/$$name.eco > $(SPARES_FROZEN)/bad/$$name.log || exit 1; \
	  cat $(SPARES_FROZEN)/bad/$$name.log; \
	  grep -q '^FAIL qap_tile spares: 1 error in the pin list' $(SPARES_FROZEN)/bad/$$name.log || exit 1; \
	  grep -qF "$${case#*:}" $(SPARES_FROZEN)/bad/$$name.log || exit 1; \
	done

# SPARE TABLE OF RELEASE 1.5
# The top's table from the ECO's layout, with the used clusters marked. The
# partition's table stays that of release 1.4, whose layout the ECO keeps.
spare-table-frozen:
	@$(frozen_layout)
	mkdir -p $(dir $(SPARE_TABLE_FROZEN))
	$(frozen_spare_check) --used eco/frozen.eco --partition-sites $(PART_RESULTS)/6_final.def \
	  --sites-rst $(SPARE_TABLE_FROZEN) --run "$(HANDOFF_RUN)" --commit $(HANDOFF_COMMIT)
