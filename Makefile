SHELL := /bin/bash
.DEFAULT_GOAL := all
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/pxe.toml
ECO_CONFIG := signoff/pxe_eco.toml

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/views.mk
include scripts/handoff.mk
include scripts/base_layers.mk
include tools/eqcheck.mk
include tools/eco.mk
include tools/netsim.mk
include model/model.mk

.PHONY: all ci bench mutants coverage early signoff signoff-run signoff-scripts
.PHONY: eco-bench eco-bench-10ns eco-mutants eco-coverage eco-signoff eco-signoff-run

all: gds views picture clock-report clock-report-typical eco-gds eco-views eco-picture

# function checks of the sign-off command on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# the same on the patched copies of the ECO
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

# the same bench with the core clock at 10 ns, the period of the next grade
ECO_10NS_CONFIG := signoff/pxe_eco_10ns.toml

$(ECO_DIR)/design_10ns.json: $(ECO_DIR)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=10.0, target_ns=10.0) for c in d["clocks"] if c["port"] == "clk"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@.part
	mv $@.part $@

eco-bench-10ns: eco-sources $(ECO_DIR)/design_10ns.json
	signoff run $(ECO_10NS_CONFIG) --only lock,design,bench --out build/signoff/eco-bench-10ns

eco-mutants: eco-sources
	signoff run $(ECO_CONFIG) --only mutants --out build/signoff/eco-mutants

eco-coverage: eco-sources
	signoff run $(ECO_CONFIG) --only coverage --out build/signoff/eco-coverage

# constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(PNR_PLACED) --out build/signoff/early

# what every landing runs
CI_STEPS := bench mutants coverage eco-bench eco-bench-10ns place-report place-eqcheck early check-floorplan check-floorplan-fault

.PHONY: ci-steps
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# the whole sign-off: the command on the routed design, then the project's own scripts on
# the routed netlist (make -k signoff runs both parts when one fails)
routed_netsim := NETSIM_SKY130_NETLIST=$(PNR_RESULTS)/final.v NETSIM_XCHECK_NETLIST=$(PNR_RESULTS)/final.v \
  NETSIM_SCAN_NETLIST=$(PNR_RESULTS)/final.v

# the finishing stage writes these beside its database
$(PNR_RESULTS)/final.v $(PNR_RESULTS)/final.def: $(PNR_RESULTS)/final.odb ;

signoff: signoff-run signoff-scripts eco-signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs
SIGNOFF_FLAGS ?=

# release 1.2: the metal-only change on the 1.1 layout, signed off in its own configuration
eco-signoff: eco-signoff-run eco-signoff-scripts

eco-signoff-run: eco-sources eco-synth eco-gds eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/pxe-eco

# the views go first, since sign-off holds the committed ones equal to them
signoff-run: synth gds views
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/pxe

signoff-scripts: synth-eqcheck synth-ihp-eqcheck gds clock-report clock-report-typical check-floorplan \
  check-floorplan-fault check-power-sources check-power-sources-fault check-spares check-spares-fault check-decap \
  check-decap-fault
	$(MAKE) netsim $(routed_netsim)

# the feed points of the IR check follow the routed straps
.PHONY: check-power-sources check-power-sources-fault
check-power-sources: $(PNR_RESULTS)/final.def
	python3 scripts/power_sources.py --def $(PNR_RESULTS)/final.def --check

check-power-sources-fault: $(PNR_RESULTS)/final.def
	./tests/cases/power_sources_fault/run.sh $(PNR_RESULTS)/final.def

# capacitance of the kit's decap cells at each corner, from the device models
.PHONY: decap-capacitance
decap-capacitance:
	./scripts/decap_capacitance.sh build/decap

# the committed abstract against another build's, such as the previous release's
.PHONY: compare-abstract compare-abstract-fault
compare-abstract:
	@test -n "$(LEF_BEFORE)" || { echo "give LEF_BEFORE, the abstract to compare with"; exit 1; }
	python3 scripts/compare_abstracts.py $(LEF_BEFORE) views/pxe.lef

compare-abstract-fault:
	./tests/cases/abstract_change/run.sh views/pxe.lef build/abstract_change
