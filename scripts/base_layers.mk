BASE_LAYERS_WORK ?= build/base_layers
SPARE_SYNTH_RESULTS ?= build/synth/results.txt
# synthesized standard cells without the macros, read from SPARE_SYNTH_RESULTS when empty
SPARE_SYNTH_CELLS ?=
# spares that an engineering change uses, one name a line
SPARES_USED ?=

# the checks read the finished layout; ROUTED_DEF=$(PNR_RESULTS)/11_global_route.def reads the
# layout as the decap step left it, with a netlist written from that DEF
ROUTED_DEF ?= $(PNR_RESULTS)/final.def
ifeq ($(ROUTED_DEF),$(PNR_RESULTS)/final.def)
ROUTED_NETLIST ?= $(PNR_RESULTS)/final.v
else
ROUTED_NETLIST ?= $(BASE_LAYERS_WORK)/$(basename $(notdir $(ROUTED_DEF))).v

$(ROUTED_NETLIST): $(ROUTED_DEF) scripts/def_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(ROUTED_DEF) NETLIST_OUT=$@ $(PNR_TOOL) -no_init -exit scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }
endif

# a stage writes its DEF beside its database
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb ;

base_layers_env = ROUTED_DEF=$(ROUTED_DEF) ROUTED_NETLIST=$(ROUTED_NETLIST) SPARES_USED=$(SPARES_USED) \
  SYNTH_RESULTS=$(SPARE_SYNTH_RESULTS) SYNTH_CELLS=$(SPARE_SYNTH_CELLS) OPENROAD=$(PNR_TOOL)

.PHONY: check-spares check-spares-fault check-decap check-decap-fault

# spare islands and decap cells of the routed layout, each read from the DEF and the netlist
check-spares: $(ROUTED_DEF) $(ROUTED_NETLIST)
	CHECK_PART=spares $(base_layers_env) $(PNR_TOOL) -no_init -exit scripts/check_base_layers.tcl

check-decap: $(ROUTED_DEF) $(ROUTED_NETLIST)
	CHECK_PART=decap $(base_layers_env) $(PNR_TOOL) -no_init -exit scripts/check_base_layers.tcl

# an island removed, a spare input left open and a spare output given a load must each fail
check-spares-fault: $(ROUTED_DEF) $(ROUTED_NETLIST)
	$(base_layers_env) ./tests/cases/spare_fault/run.sh $(BASE_LAYERS_WORK)/spare_fault

# half the decaps removed, one moved off its site, one bin filled with decaps and one decap
# connected in the netlist must each fail, and so must one region's decaps moved to another;
# both copies are planted in fill, so this needs the finished layout
check-decap-fault: $(ROUTED_DEF) $(ROUTED_NETLIST)
	$(base_layers_env) ./tests/cases/decap_fault/run.sh $(BASE_LAYERS_WORK)/decap_fault
