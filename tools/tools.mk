# SYNTHESIS
# $(1) top, $(2) file list, $(3) constraints, $(4) output folder,
# $(5) modules kept as black boxes
define synthesize
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn --run-record $(4)/run.json tools/synth.tcl \
	  $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
endef

# PLACE AND ROUTE
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# EQUIVALENCE
# $(1) level, $(2) file list, $(3) netlist, $(4) synthesis stages,
# $(5) work folder
define prove_equivalence
	PLATFORM_DIR=$(PLATFORM_DIR) python3 tools/equivalence.py $(1) $(2) $(3) $(4) $(5) $(THREADS) \
	  > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
	grep -h Verdict $(5)/eqcheck.log $(5).log | tail -1
endef

# ROUTER SETTINGS
# Read by the flow's first hook, after the floorplan.
export QAP_ROUTER_SETTINGS := $(CURDIR)/tools/router_settings.tcl

# ECO ROUTING
# Read by the ECO stage for the layers of the nets that it draws again.
export QAP_ECO_ROUTE := $(CURDIR)/tools/eco_route.tcl
