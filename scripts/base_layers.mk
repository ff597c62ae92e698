BASE_LAYERS_WORK ?= build/base_layers
SPARE_SYNTH_RESULTS ?= build/synth/results.txt
# synthesized standard cells without the macros, read from SPARE_SYNTH_RESULTS when empty
SPARE_SYNTH_CELLS ?=
# spares that an engineering change uses, one name a line
SPARES_USED ?=

base_layers_env = ROUTED_DEF=$(PNR_RESULTS)/final.def ROUTED_NETLIST=$(PNR_RESULTS)/final.v SPARES_USED=$(SPARES_USED) \
  SYNTH_RESULTS=$(SPARE_SYNTH_RESULTS) SYNTH_CELLS=$(SPARE_SYNTH_CELLS) OPENROAD=$(OPENROAD)

.PHONY: check-spares check-spares-fault check-decap check-decap-fault

# spare islands and decap cells of the routed layout, each read from the DEF and the netlist
check-spares: $(PNR_RESULTS)/final.def $(PNR_RESULTS)/final.v
	CHECK_PART=spares $(base_layers_env) $(OPENROAD) -no_init -exit scripts/check_base_layers.tcl

check-decap: $(PNR_RESULTS)/final.def $(PNR_RESULTS)/final.v
	CHECK_PART=decap $(base_layers_env) $(OPENROAD) -no_init -exit scripts/check_base_layers.tcl

# an island removed, a spare input left open and a spare output given a load must each fail
check-spares-fault: $(PNR_RESULTS)/final.def $(PNR_RESULTS)/final.v
	$(base_layers_env) ./tests/cases/spare_fault/run.sh $(BASE_LAYERS_WORK)/spare_fault

# half the decaps removed, one moved off its site, one bin filled with decaps and one decap
# connected in the netlist must each fail
check-decap-fault: $(PNR_RESULTS)/final.def $(PNR_RESULTS)/final.v
	$(base_layers_env) ./tests/cases/decap_fault/run.sh $(BASE_LAYERS_WORK)/decap_fault
