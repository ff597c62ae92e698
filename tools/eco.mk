ECO_DIR ?= build/eco
ECO_CONFIG := signoff/pxe100_eco.toml

eco_rtl := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_RTL))
eco_ihp_rtl := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_IHP_RTL))
eco_bench := $(patsubst tb/%,$(ECO_DIR)/tb/%,$(shell grep -h '^tb/' tb/bench.f))

# patched copies of the frozen sources
$(ECO_DIR)/rtl/patched: eco/rtl.patch $(wildcard rtl/*.sv rtl/*/*.sv)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(sort $(eco_rtl) $(eco_ihp_rtl)): $(ECO_DIR)/rtl/patched ;

$(ECO_DIR)/tb/patched: eco/tb.patch $(wildcard tb/*)
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -s -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/tb.patch
	touch $@

$(eco_bench): $(ECO_DIR)/tb/patched ;

$(ECO_DIR)/design.json: design.json eco/design.patch
	mkdir -p $(@D)
	cp design.json $@.part
	patch -s $@.part < eco/design.patch
	mv $@.part $@

# the bench's file list on the patched copies, for the sweep
$(ECO_DIR)/bench.f: tb/bench.f
	mkdir -p $(@D)
	sed -e 's|^rtl/|$(ECO_DIR)/rtl/|' -e 's|^tb/|$(ECO_DIR)/tb/|' $< > $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/rtl/patched $(ECO_DIR)/tb/patched $(ECO_DIR)/design.json $(ECO_DIR)/bench.f

# function checks of the sign-off command on the patched copies, and the bench at every period
.PHONY: eco-bench eco-bench-sweep
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco-bench

eco-bench-sweep: eco-sources
	$(MAKE) --no-print-directory bench-sweep SWEEP_BENCH=$(ECO_DIR)/bench.f SWEEP_DIR=$(ECO_DIR)/bench_sweep

# the patched bench on the frozen RTL, whose response registers a core reset clears, must fail
# its core reset run on a DONE that carries a word not read
$(ECO_DIR)/bench_frozen.f: tb/bench.f
	mkdir -p $(@D)
	sed -e 's|^tb/|$(ECO_DIR)/tb/|' $< > $@

.PHONY: eco-bench-fault
eco-bench-fault: $(ECO_DIR)/tb/patched $(ECO_DIR)/bench_frozen.f
	mkdir -p $(ECO_DIR)/bench_fault
	! poppy sim --seed 1 --threads 4 --timescale 1ns/1ps --top pxe_tb -f $(ECO_DIR)/bench_frozen.f \
	  +test=core_reset +period_ns=10 > $(ECO_DIR)/bench_fault/run.log 2>&1
	grep -m 1 '^BENCH FAIL FETCH [0-9]* ring edges after a READ of ID answered DONE with 00000000, not 50584501' \
	  $(ECO_DIR)/bench_fault/run.log
	@echo "eco bench fault case: the frozen RTL is caught"

# synthesis of the patched RTL with the frozen script, for both kits
.PHONY: eco-synth eco-synth-ihp eco-synth-equivalence eco-synth-ihp-equivalence

$(ECO_DIR)/synth/inputs: synth-force $(sram_lib) $(sram_lef) $(eco_rtl)
	$(call synth_stamp,$(ECO_DIR)/synth,$(synth_inputs) $(eco_rtl) $(sram_lib) $(sram_lef))

$(ECO_DIR)/synth_ihp/inputs: synth-force $(eco_ihp_rtl)
	$(call synth_stamp,$(ECO_DIR)/synth_ihp,$(synth_inputs) $(eco_ihp_rtl) $(ihp_sram_lib) $(ihp_sram_lef))

$(ECO_DIR)/synth/pxe.v: $(ECO_DIR)/synth/inputs
	$(call gatesyn_run,sky130,$(ECO_DIR)/synth,$(sram_lib),$(sram_lef),$(eco_rtl))

$(ECO_DIR)/synth_ihp/pxe.v: $(ECO_DIR)/synth_ihp/inputs
	$(call gatesyn_run,ihp,$(ECO_DIR)/synth_ihp,$(ihp_sram_lib),$(ihp_sram_lef),$(eco_ihp_rtl))

$(ECO_DIR)/synth/eqcheck/passed: $(ECO_DIR)/synth/pxe.v tools/eqcheck/pxe.yaml.in
	$(call eqcheck_run,$(ECO_DIR)/synth,$(sky130_slow_lib),$(sram_lib))

$(ECO_DIR)/synth_ihp/eqcheck/passed: $(ECO_DIR)/synth_ihp/pxe.v tools/eqcheck/pxe.yaml.in
	$(call eqcheck_run,$(ECO_DIR)/synth_ihp,$(ihp_slow_lib),$(ihp_sram_lib))

eco-synth: $(ECO_DIR)/synth/pxe.v
eco-synth-ihp: $(ECO_DIR)/synth_ihp/pxe.v
eco-synth-equivalence: $(ECO_DIR)/synth/eqcheck/passed
eco-synth-ihp-equivalence: $(ECO_DIR)/synth_ihp/eqcheck/passed

# the routing stage of the change, on the frozen routed database
ECO_FLOW ?= $(ECO_DIR)/flow

$(ECO_FLOW)/final.inputs: $(PNR_RESULTS)/final.odb FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@{ sha256sum $(ROUTE_INPUTS) eco/route.tcl $(PNR_RESULTS)/final.odb; echo '$(PNR_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.inputs
	STAGE=final INPUT_DB=$(PNR_RESULTS)/final.odb RESULTS_DIR=$(ECO_FLOW) $(route_env) $(LAYPNR) -exit eco/route.tcl \
	  > $(ECO_FLOW)/logs/final.log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/final.log; exit 1; }
	$(call pnr_unmatched,$(ECO_FLOW)/logs/final.log)
	grep '^eco: [0-9]' $(ECO_FLOW)/logs/final.log

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def $(ECO_FLOW)/spares_used.txt: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb scripts/gds_merge.py $(PNR_LEFS) $(ROUTE_CELL_GDS) $(ROUTE_SRAM_GDS)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FLOW)/final.def --tech $(ROUTE_KLAYOUT_TECH) \
	  $(foreach lef,$(PNR_LEFS),--lef $(lef)) --gds $(ROUTE_CELL_GDS) --gds $(ROUTE_SRAM_GDS) \
	  --top $(PNR_DESIGN) $(ECO_FLOW)/final.part.gds > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	mv $(ECO_FLOW)/final.part.gds $@
	cat $(ECO_FLOW)/logs/gds.log

.PHONY: eco-route eco-gds eco-views
eco-route: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# hand-off views of the changed layout
eco-views: $(ECO_FLOW)/final.odb
	$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_FLOW)/final.odb VIEWS_DIR=$(ECO_DIR)/views

# the changed netlist against the patched RTL, in functional mode as for the placed netlist
ECO_EQ_NETLIST ?= $(ECO_FLOW)/final.v
eco_equivalence := $(ECO_DIR)/equivalence

$(eco_equivalence)/passed: $(ECO_EQ_NETLIST) $(eco_rtl) tools/eqcheck/placed.yaml $(sram_lib)
	rm -rf $(eco_equivalence)
	mkdir -p $(eco_equivalence)/in
	$(call eqcheck_scan_off,$(eco_equivalence),$<,$(sram_lib),$(eco_rtl))
	touch $@

# one response register left on the core reset must fail, and the diagnosis must name it. The
# proof ends INCONCLUSIVE there rather than NOT-EQUIVALENT, since no reset state is named to it
.PHONY: eco-equivalence eco-equivalence-fault
eco-equivalence: $(eco_equivalence)/passed

eco-equivalence-fault: $(ECO_FLOW)/final.v $(PNR_RESULTS)/final.v
	rm -rf $(eco_equivalence)-fault
	mkdir -p $(eco_equivalence)-fault
	reset=$$(sed -n '/response_data\[7\]\$$_DFF_PN0_ /,/;/s/.*\.RESET_B(\([^)]*\)).*/\1/p' $(PNR_RESULTS)/final.v); \
	test -n "$$reset" || { echo "eco equivalence fault case: no reset net of response_data[7] in the frozen netlist"; exit 1; }; \
	sed "/response_data\[7\]\$$_DFF_PN0_ /,/;/s/\.RESET_B([^)]*)/.RESET_B($$reset)/" $< > $(ECO_DIR)/equivalence-fault.v; \
	grep -A6 'response_data\[7\]\$$_DFF_PN0_ ' $(ECO_DIR)/equivalence-fault.v | grep -qF ".RESET_B($$reset)"
	! $(MAKE) --no-print-directory $(eco_equivalence)-fault/passed eco_equivalence=$(eco_equivalence)-fault \
	  ECO_EQ_NETLIST=$(ECO_DIR)/equivalence-fault.v > $(ECO_DIR)/equivalence-fault.log 2>&1
	! grep -q 'Verdict: EQUIVALENT' $(eco_equivalence)-fault/eqcheck.log
	grep -m 1 'Verdict: ' $(eco_equivalence)-fault/eqcheck.log
	grep -m 1 'suspect: u_regs.response_data\[7\]' $(eco_equivalence)-fault/eqcheck.log
	@echo "eco equivalence fault case: the register left on the reset is caught and named"

# the project's own scripts on the changed layout: traces against the IHP reference of the
# patched RTL with the patched bench, the reset check and the scan shift on the routed netlist
eco_netsim_env := NETSIM_DIR=$(ECO_DIR)/netsim NETSIM_IHP_NETLIST=$(ECO_DIR)/synth_ihp/pxe.v \
  NETSIM_SKY130_NETLIST=$(ECO_FLOW)/final.v NETSIM_XCHECK_NETLIST=$(ECO_FLOW)/final.v \
  NETSIM_SCAN_NETLIST=$(ECO_FLOW)/final.v NETSIM_RTL="$(eco_rtl)" NETSIM_BENCH="$(eco_bench)"

.PHONY: eco-netsim eco-clock-report eco-check-power-sources eco-check-power-sources-fault
.PHONY: eco-check-spares eco-check-spares-fault eco-check-decap eco-check-decap-fault
eco-netsim: $(ECO_DIR)/tb/patched $(ECO_DIR)/rtl/patched $(ECO_DIR)/synth_ihp/pxe.v $(ECO_FLOW)/final.v
	$(MAKE) --no-print-directory netsim $(eco_netsim_env)

eco-clock-report: $(ECO_FLOW)/final.odb scripts/clock_report.tcl
	@mkdir -p $(ECO_FLOW)/reports
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner REPORT_DEF=$(ECO_FLOW)/final.def REPORT_SPEF=$(ECO_FLOW)/final.$$corner.spef \
	  REPORT_SDC=constraints/$$mode.sdc SLOW_LIB_FILES="$(PNR_LIBS)" FAST_LIB_FILES="$(ROUTE_FAST_LIB) $(PNR_SRAM_LIB)" \
	  $(PNR_TOOL) -no_init -exit scripts/clock_report.tcl > $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log; \
	done; done

eco-check-power-sources: $(ECO_FLOW)/final.def
	python3 scripts/power_sources.py --def $(ECO_FLOW)/final.def --config $(ECO_CONFIG) --check

eco-check-power-sources-fault: $(ECO_FLOW)/final.def
	./tests/cases/power_sources_fault/run.sh $(ECO_FLOW)/final.def

# the spare check leaves the tie cells of the change out of its tie and load rules
eco_base_layers_env = ROUTED_DEF=$(ECO_FLOW)/final.def ROUTED_NETLIST=$(ECO_FLOW)/final.v \
  SPARES_USED=$(ECO_FLOW)/spares_used.txt SYNTH_RESULTS=$(SPARE_SYNTH_RESULTS) SYNTH_CELLS=$(SPARE_SYNTH_CELLS) \
  OPENROAD=$(PNR_TOOL)

eco-check-spares: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	CHECK_PART=spares $(eco_base_layers_env) $(PNR_TOOL) -no_init -exit scripts/check_base_layers.tcl

eco-check-decap: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	CHECK_PART=decap $(eco_base_layers_env) $(PNR_TOOL) -no_init -exit scripts/check_base_layers.tcl

eco-check-spares-fault: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	$(eco_base_layers_env) ./tests/cases/spare_fault/run.sh $(ECO_DIR)/base_layers/spare_fault

eco-check-decap-fault: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	$(eco_base_layers_env) ./tests/cases/decap_fault/run.sh $(ECO_DIR)/base_layers/decap_fault

# power of the change's sign-off run in its stream window, and the decap budget from it
eco_power_env := power_run=build/signoff/pxe100-eco POWER_WINDOW_DIR=$(ECO_DIR)/power_window \
  POWER_WINDOW_NETLIST=$(ECO_FLOW)/final.v POWER_WINDOW_RUN_LOG=build/signoff/pxe100-eco/activity/run.log \
  NETSIM_BENCH="$(eco_bench)" POWER_NETLIST=$(ECO_FLOW)/final.v ROUTED_DEF=$(ECO_FLOW)/final.def

.PHONY: eco-power-classes eco-check-decap-window eco-check-decap-window-fault
eco-power-classes: $(ECO_DIR)/tb/patched $(ECO_FLOW)/final.v
	$(MAKE) --no-print-directory power-classes power-classes-fault power-candidates $(eco_power_env)

eco-check-decap-window: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory check-decap-window $(eco_power_env)

eco-check-decap-window-fault: $(ECO_FLOW)/final.def
	$(MAKE) --no-print-directory check-decap-window-fault $(eco_power_env)

# the clock report at the typical corner, on the typical parasitics of the change's views
.PHONY: eco-clock-report-typical
eco-clock-report-typical: eco-views scripts/clock_report.tcl
	@mkdir -p $(ECO_FLOW)/reports
	for mode in func shift; do \
	  CORNER=typical REPORT_DEF=$(ECO_FLOW)/final.def REPORT_SPEF=$(ECO_DIR)/views/$(PNR_DESIGN)_tt_025C_1v80.spef \
	  REPORT_SDC=constraints/$$mode.sdc TYPICAL_LIB_FILES="$(call views_cell_lib,tt_025C_1v80) $(PNR_SRAM_LIB)" \
	  $(PNR_TOOL) -no_init -exit scripts/clock_report.tcl > $(ECO_FLOW)/reports/clock_$${mode}_typical.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/reports/clock_$${mode}_typical.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(ECO_FLOW)/reports/clock_$${mode}_typical.log; \
	done

# the change signed off in its own configuration, then the project's own scripts on it
.PHONY: eco-signoff eco-signoff-run eco-signoff-scripts
eco-signoff: eco-signoff-run eco-signoff-scripts

eco-signoff-run: eco-sources eco-synth eco-gds eco-views
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/pxe100-eco

eco-signoff-scripts: eco-bench-fault eco-synth-equivalence eco-synth-ihp-equivalence eco-equivalence eco-equivalence-fault \
  eco-clock-report eco-clock-report-typical eco-check-power-sources eco-check-power-sources-fault eco-check-spares \
  eco-check-spares-fault eco-check-decap eco-check-decap-fault eco-netsim
	$(MAKE) --no-print-directory eco-power-classes eco-check-decap-window-fault
	$(MAKE) --no-print-directory eco-check-decap-window

# the hand-off of the changed layout, with its views and the IHP reference of the patched RTL
eco_handoff_env := HANDOFF_DIR=build/handoff-eco HANDOFF_WORK=build/handoff-eco-work \
  HANDOFF_IHP_NETLIST=$(ECO_DIR)/synth_ihp/pxe.v HANDOFF_IHP_TARGET=eco-synth-ihp HANDOFF_GDS=$(ECO_FLOW)/final.gds \
  HANDOFF_GDS_TARGET=eco-gds HANDOFF_RTL="$(eco_rtl)" VIEWS_DB=$(ECO_FLOW)/final.odb VIEWS_DIR=$(ECO_DIR)/views \
  NETSIM_BENCH="$(eco_bench)"

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-fault
eco-handoff eco-handoff-check eco-handoff-check-fault: eco-sources eco-synth-ihp eco-gds
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(eco_handoff_env)
