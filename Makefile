SHELL := /bin/bash
.DEFAULT_GOAL := all
.SUFFIXES:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG := signoff/pxe100.toml

include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/views.mk
include scripts/handoff.mk
include scripts/base_layers.mk
include tools/equivalence.mk
include tools/netsim.mk
include tools/unit_equivalence.mk
include tools/rule_read.mk
include tools/ram_clock_gate.mk
include tools/seq_opcode.mk
include tools/bench_sweep.mk
include tools/mutant95.mk
include tools/power_window.mk
include tools/eco.mk
include model/model.mk

.PHONY: all ci bench mutants coverage early signoff signoff-run signoff-scripts

all: gds views picture picture-trunk clock-report clock-report-typical eco-gds eco-views

# function checks of the sign-off command on the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

# constraints and taps of the placed design
early: place
	signoff run $(CONFIG) --early $(PNR_PLACED) --out build/signoff/early

# what every landing runs
CI_STEPS := bench bench-sweep mutants coverage check-macro-hold check-macro-hold-fault descrambler-equivalence descrambler-equivalence-fault \
  rule-read-cycle rule-read-cycle-fault ram-clock-gate ram-clock-gate-fault seq-opcode seq-opcode-fault mutant95-proof mutant95-proof-fault place-report place-equivalence early check-floorplan check-floorplan-fault \
  eco-bench eco-bench-fault eco-bench-sweep

.PHONY: ci-steps
ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

# the whole sign-off: the command on the routed design, then the project's own scripts on
# the routed netlist and the built abstract (make -k signoff runs both parts when one fails)
routed_netsim := NETSIM_SKY130_NETLIST=$(PNR_RESULTS)/final.v NETSIM_XCHECK_NETLIST=$(PNR_RESULTS)/final.v \
  NETSIM_SCAN_NETLIST=$(PNR_RESULTS)/final.v

# the finishing stage writes these beside its database
$(PNR_RESULTS)/final.v $(PNR_RESULTS)/final.def: $(PNR_RESULTS)/final.odb ;

# the frozen layout, then the change on it in its own configuration (tools/eco.mk)
signoff: signoff-run signoff-scripts eco-signoff

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs
SIGNOFF_FLAGS ?=

# the views go first, since sign-off holds the committed ones equal to them
signoff-run: synth gds views
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/pxe

signoff-scripts: synth-equivalence synth-ihp-equivalence gds clock-report clock-report-typical check-floorplan \
  check-floorplan-fault check-power-sources check-power-sources-fault check-spares check-spares-fault check-decap \
  check-decap-fault compare-abstract compare-abstract-fault check-macro-hold check-macro-hold-fault macro-paths \
  ram-clock-gate ram-clock-gate-fault seq-opcode seq-opcode-fault
	$(MAKE) netsim $(routed_netsim)
	$(MAKE) power-classes power-classes-fault power-candidates check-decap-window-fault
	$(MAKE) check-decap-window

# the SRAM clock pins carry the hold margin of the macro's view as clock uncertainty
cell_libs := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
macro_hold_args = --macro $(sram) --netlist build/synth/pxe.v --top pxe --constraints constraints --limits signoff/pxe100.limits.toml \
  --corner fast=$(cell_libs)ff_n40C_1v95.lib --corner typical=$(cell_libs)tt_025C_1v80.lib \
  --corner slow=$(cell_libs)ss_100C_1v60.lib --mode func --mode shift --after macro_clock_pins.sdc

.PHONY: check-macro-hold check-macro-hold-fault
check-macro-hold: build/synth/pxe.v $(sram_lib)
	python3 scripts/check_macro_hold.py --view $(sram_lib) $(macro_hold_args) --out build/macro_hold

check-macro-hold-fault: build/synth/pxe.v $(sram_lib)
	CHECK_VIEW=$(sram_lib) ./tests/cases/macro_hold_margin/run.sh build/macro_hold_margin $(macro_hold_args)

# worst hold path at ff and setup path at ss into the macros, with the uncertainty each takes
.PHONY: macro-paths
macro-paths: $(PNR_RESULTS)/final.odb scripts/macro_paths.tcl
	@mkdir -p $(PNR_RESULTS)/reports
	for corner in fast slow; do \
	  if [ $$corner = fast ]; then libs="$(ROUTE_FAST_LIB) $(PNR_SRAM_LIB)"; side=min; else libs="$(PNR_LIBS)"; side=max; fi; \
	  REPORT_ROLE=$$corner REPORT_PATH=$$side REPORT_LIB_FILES="$$libs" REPORT_DEF=$(PNR_RESULTS)/final.def \
	  REPORT_SPEF=$(PNR_RESULTS)/final.$$corner.spef REPORT_SDC=constraints/func.sdc \
	  $(PNR_TOOL) -no_init -exit scripts/macro_paths.tcl > $(PNR_RESULTS)/reports/macro_paths_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR_RESULTS)/reports/macro_paths_$$corner.log; exit 1; }; \
	  sed -n '/^macro paths/,$$p' $(PNR_RESULTS)/reports/macro_paths_$$corner.log; \
	done

# the feed points of the IR check follow the routed straps
.PHONY: check-power-sources check-power-sources-fault
check-power-sources: $(PNR_RESULTS)/final.def
	python3 scripts/power_sources.py --def $(PNR_RESULTS)/final.def --check

check-power-sources-fault: $(PNR_RESULTS)/final.def
	./tests/cases/power_sources_fault/run.sh $(PNR_RESULTS)/final.def

# power of the last sign-off run by class and unit in the stream window, with the window's traffic,
# each SRAM port's selected share and the clock gates that open in the window and in the whole run
power_run := build/signoff/pxe
power_tables := $(power_run)/power/instances.tsv $(power_run)/activity/activity.tcl $(POWER_WINDOW_DIR)/probe.log

.PHONY: power-classes power-classes-fault
power-classes: power-window
	python3 scripts/power_classes.py $(power_tables) --report $(power_run)/report.json

power-classes-fault: power-window
	./tests/cases/power_classes_fault/run.sh $(power_tables)

# registers that hold their value on the free-running clock, with their share of the leaf drivers
.PHONY: power-candidates
POWER_NETLIST ?= $(PNR_RESULTS)/final.v
power-candidates: $(POWER_NETLIST)
	python3 scripts/power_candidates.py $(power_run)/power/instances.tsv $(power_run)/activity/activity.tcl $(POWER_NETLIST)

# the decap budget of the specification's decoupling section from the sign-off power in the window
.PHONY: check-decap-window check-decap-window-fault
check-decap-window: $(ROUTED_DEF)
	python3 scripts/decap_window.py --report $(power_run)/report.json --def $(ROUTED_DEF)

check-decap-window-fault: $(ROUTED_DEF)
	./tests/cases/decap_window_fault/run.sh $(power_run)/report.json $(ROUTED_DEF)

# capacitance of the kit's decap cells at each corner, from the device models
.PHONY: decap-capacitance
decap-capacitance:
	./scripts/decap_capacitance.sh build/decap

# the built abstract against release 1.2's, whose outline and pins the grade keeps
.PHONY: compare-abstract compare-abstract-fault
LEF_BEFORE ?= views/release-1.2/pxe.lef
LEF_AFTER ?= build/views/pxe.lef

compare-abstract: $(LEF_AFTER)
	python3 scripts/compare_abstracts.py $(LEF_BEFORE) $(LEF_AFTER)

compare-abstract-fault:
	./tests/cases/abstract_change/run.sh $(LEF_BEFORE) build/abstract_change

# the small views of the release are committed from a build; sign-off's rebuilt check then
# holds each later build equal to them
.PHONY: views-commit
VIEWS_RELEASE ?= views/release-2.2
views-commit: views
	mkdir -p $(VIEWS_RELEASE)
	cp build/views/pxe.lef build/views/pxe_*.lib build/views/pxe_func.sdc build/views/pxe_shift.sdc $(VIEWS_RELEASE)/

# the same for the change on the frozen layout
.PHONY: eco-views-commit
eco-views-commit: eco-views
	mkdir -p views/eco
	cp build/eco/views/pxe.lef build/eco/views/pxe_*.lib build/eco/views/pxe_func.sdc build/eco/views/pxe_shift.sdc views/eco/

# the two tie nets of the change alone, over the cells of the changed layout
build/eco/flow/layout_change.png: build/eco/flow/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/eco/flow/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_NETS='eco_*' $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > build/eco/flow/logs/picture.log 2>&1 \
	  || { tail -n 20 build/eco/flow/logs/picture.log; exit 1; }
	test -s $@

.PHONY: eco-picture
eco-picture: build/eco/flow/layout_change.png
