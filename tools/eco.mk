ECO_DIR ?= build/eco

eco_rtl := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_RTL))
eco_ihp_rtl := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SYNTH_IHP_RTL))

# patched copies of the released sources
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

$(ECO_DIR)/design.json: design.json eco/design.patch
	mkdir -p $(@D)
	cp design.json $@.part
	patch -s $@.part < eco/design.patch
	mv $@.part $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/rtl/patched $(ECO_DIR)/tb/patched $(ECO_DIR)/design.json

# synthesis of the patched RTL with the released script, for both kits
.PHONY: eco-synth eco-synth-ihp eco-synth-eqcheck eco-synth-ihp-eqcheck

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
eco-synth-eqcheck: $(ECO_DIR)/synth/eqcheck/passed
eco-synth-ihp-eqcheck: $(ECO_DIR)/synth_ihp/eqcheck/passed

# the patched netlist against the patched RTL, in functional mode as for the placed netlist
ECO_EQ_NETLIST ?= $(ECO_DIR)/flow/final.v
eco_equivalence := $(ECO_DIR)/equivalence

$(eco_equivalence)/passed: $(ECO_EQ_NETLIST) $(eco_rtl) tools/eqcheck/placed.yaml $(sram_lib)
	rm -rf $(eco_equivalence)
	mkdir -p $(eco_equivalence)/in
	$(call eqcheck_scan_off,$(eco_equivalence),$<,$(sram_lib),$(eco_rtl))
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(eco_equivalence)/passed

# the routing stage of the change, on the routed 1.1 database
ECO_FLOW ?= $(ECO_DIR)/flow

$(ECO_FLOW)/final.inputs: $(PNR_RESULTS)/final.odb FORCE
	@mkdir -p $(ECO_FLOW)/logs
	@{ sha256sum $(ROUTE_INPUTS) eco/route.tcl eco/patch.tcl $(PNR_RESULTS)/final.odb; echo '$(PNR_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.inputs
	STAGE=final INPUT_DB=$(PNR_RESULTS)/final.odb RESULTS_DIR=$(ECO_FLOW) $(route_env) $(LAYPNR) -exit eco/route.tcl \
	  > $(ECO_FLOW)/logs/final.log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/final.log; exit 1; }
	$(call pnr_unmatched,$(ECO_FLOW)/logs/final.log)

$(ECO_FLOW)/final.v $(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb scripts/gds_merge.py $(PNR_LEFS) $(ROUTE_CELL_GDS) $(ROUTE_SRAM_GDS)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(ECO_FLOW)/final.def --tech $(ROUTE_KLAYOUT_TECH) \
	  $(foreach lef,$(PNR_LEFS),--lef $(lef)) --gds $(ROUTE_CELL_GDS) --gds $(ROUTE_SRAM_GDS) \
	  --top $(PNR_DESIGN) $(ECO_FLOW)/final.part.gds > $(ECO_FLOW)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/gds.log; exit 1; }
	mv $(ECO_FLOW)/final.part.gds $@
	cat $(ECO_FLOW)/logs/gds.log

.PHONY: eco-route eco-gds
eco-route: $(ECO_FLOW)/final.odb
eco-gds: $(ECO_FLOW)/final.gds

# the changed netlist with the flip's polarity wrong must fail on a verdict, not a crash
.PHONY: eco-equivalence-fault
eco-equivalence-fault: $(ECO_FLOW)/final.v
	rm -rf $(eco_equivalence)-fault
	mkdir -p $(eco_equivalence)-fault
	sed '/ spare_i34_xor2_0 (/,/;/s/\.B(eco_flip_east)/.B(eco_flip_n_east)/' $< > $(ECO_DIR)/equivalence-fault.v
	grep -q '.B(eco_flip_n_east)' $(ECO_DIR)/equivalence-fault.v
	! $(MAKE) --no-print-directory $(eco_equivalence)-fault/passed eco_equivalence=$(eco_equivalence)-fault \
	  ECO_EQ_NETLIST=$(ECO_DIR)/equivalence-fault.v > $(ECO_DIR)/equivalence-fault.log 2>&1
	grep -m 1 'Verdict: NOT-EQUIVALENT' $(eco_equivalence)-fault/eqcheck.log
	@echo "eco equivalence fault case: the inverted flip is caught"

# hand-off views of the changed layout
.PHONY: eco-views
eco-views: $(ECO_FLOW)/final.odb
	$(MAKE) views VIEWS_DB=$(ECO_FLOW)/final.odb VIEWS_DIR=$(ECO_DIR)/views

# the project's own scripts on the changed layout: traces against the IHP reference of the
# patched RTL with the patched bench, the reset check and the scan shift on the routed netlist
eco_bench := $(patsubst tb/%,$(ECO_DIR)/tb/%,$(shell grep -h '^tb/' tb/bench.f))
eco_netsim_env := NETSIM_DIR=$(ECO_DIR)/netsim NETSIM_IHP_NETLIST=$(ECO_DIR)/synth_ihp/pxe.v \
  NETSIM_SKY130_NETLIST=$(ECO_FLOW)/final.v NETSIM_XCHECK_NETLIST=$(ECO_FLOW)/final.v \
  NETSIM_SCAN_NETLIST=$(ECO_FLOW)/final.v NETSIM_RTL="$(eco_rtl)" NETSIM_BENCH="$(eco_bench)"

.PHONY: eco-netsim eco-clock-report eco-check-power-sources eco-check-power-sources-fault
.PHONY: eco-check-spares eco-check-spares-fault eco-check-decap eco-check-decap-fault eco-signoff-scripts

eco-netsim: $(ECO_DIR)/tb/patched $(ECO_DIR)/rtl/patched $(ECO_DIR)/synth_ihp/pxe.v $(ECO_FLOW)/final.v
	$(MAKE) --no-print-directory netsim $(eco_netsim_env)

eco-clock-report: $(ECO_FLOW)/final.odb scripts/clock_report.tcl
	@mkdir -p $(ECO_FLOW)/reports
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner REPORT_DEF=$(ECO_FLOW)/final.def REPORT_SPEF=$(ECO_FLOW)/final.$$corner.spef \
	  REPORT_SDC=constraints/$$mode.sdc SLOW_LIB_FILES="$(PNR_LIBS)" FAST_LIB_FILES="$(ROUTE_FAST_LIB) $(PNR_SRAM_LIB)" \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(ECO_FLOW)/reports/clock_$${mode}_$$corner.log; \
	done; done

eco-check-power-sources: $(ECO_FLOW)/final.def
	python3 scripts/power_sources.py --def $(ECO_FLOW)/final.def --check

eco-check-power-sources-fault: $(ECO_FLOW)/final.def
	./tests/cases/power_sources_fault/run.sh $(ECO_FLOW)/final.def

# the spare check leaves the spares of the change out of its tie and load rules
eco_base_layers_env = ROUTED_DEF=$(ECO_FLOW)/final.def ROUTED_NETLIST=$(ECO_FLOW)/final.v \
  SPARES_USED=$(ECO_FLOW)/spares_used.txt SYNTH_RESULTS=$(SPARE_SYNTH_RESULTS) SYNTH_CELLS=$(SPARE_SYNTH_CELLS) \
  OPENROAD=$(OPENROAD)

eco-check-spares: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	CHECK_PART=spares $(eco_base_layers_env) $(OPENROAD) -no_init -exit scripts/check_base_layers.tcl

eco-check-decap: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	CHECK_PART=decap $(eco_base_layers_env) $(OPENROAD) -no_init -exit scripts/check_base_layers.tcl

eco-check-spares-fault: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	$(eco_base_layers_env) ./tests/cases/spare_fault/run.sh $(ECO_DIR)/base_layers/spare_fault
	$(eco_base_layers_env) ./tests/cases/spare_used_fault/run.sh $(ECO_FLOW)/spares_used.txt $(ECO_DIR)/base_layers/spare_used_fault

eco-check-decap-fault: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v
	$(eco_base_layers_env) ./tests/cases/decap_fault/run.sh $(ECO_DIR)/base_layers/decap_fault

eco-signoff-scripts: eco-equivalence eco-equivalence-fault eco-clock-report eco-clock-report-typical check-floorplan \
  check-floorplan-fault \
  eco-check-power-sources eco-check-power-sources-fault eco-check-spares eco-check-spares-fault eco-check-decap \
  eco-check-decap-fault eco-netsim

# the clock report at the typical corner, on the typical parasitics of the change's views
.PHONY: eco-clock-report-typical eco-picture
eco-clock-report-typical: eco-views scripts/clock_report.tcl
	@mkdir -p $(ECO_FLOW)/reports
	for mode in func shift; do \
	  CORNER=typical REPORT_DEF=$(ECO_FLOW)/final.def REPORT_SPEF=$(ECO_DIR)/views/$(PNR_DESIGN)_tt_025C_1v80.spef \
	  REPORT_SDC=constraints/$$mode.sdc TYPICAL_LIB_FILES="$(call views_cell_lib,tt_025C_1v80) $(PNR_SRAM_LIB)" \
	  $(OPENROAD) -no_init -exit scripts/clock_report.tcl > $(ECO_FLOW)/reports/clock_$${mode}_typical.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/reports/clock_$${mode}_typical.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(ECO_FLOW)/reports/clock_$${mode}_typical.log; \
	done

# the picture of the changed layout, with the nets of the change drawn over it in white: a
# picture of those nets alone and one without any net give the pixels to mark
eco_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_WIDTH=$(PICTURE_WIDTH) \
  PICTURE_PNG=$(1) $(2) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(ECO_FLOW)/logs/picture.log 2>&1 \
  || { tail -n 20 $(ECO_FLOW)/logs/picture.log; exit 1; }

$(ECO_FLOW)/layout.png: $(ECO_FLOW)/final.odb scripts/layout_picture.tcl scripts/overlay_png.py
	$(call eco_picture,$(ECO_FLOW)/layout_all.png,)
	$(call eco_picture,$(ECO_FLOW)/layout_change.png,PICTURE_NETS='eco_*')
	$(call eco_picture,$(ECO_FLOW)/layout_none.png,PICTURE_NETS='-')
	python3 scripts/overlay_png.py $(ECO_FLOW)/layout_all.png $(ECO_FLOW)/layout_change.png $(ECO_FLOW)/layout_none.png $@

eco-picture: $(ECO_FLOW)/layout.png

# the hand-off of release 1.2, from the changed layout, its views and the patched RTL and bench
eco_handoff_env := HANDOFF_DIR=build/handoff-1.2 HANDOFF_WORK=build/handoff-1.2-work \
  HANDOFF_IHP_NETLIST=$(ECO_DIR)/synth_ihp/pxe.v HANDOFF_IHP_TARGET=eco-synth-ihp HANDOFF_GDS=$(ECO_FLOW)/final.gds \
  HANDOFF_GDS_TARGET=eco-gds \
  HANDOFF_RTL="$(eco_rtl)" VIEWS_DB=$(ECO_FLOW)/final.odb VIEWS_DIR=$(ECO_DIR)/views NETSIM_BENCH="$(eco_bench)"

.PHONY: eco-handoff eco-handoff-check eco-handoff-check-fault
eco-handoff eco-handoff-check eco-handoff-check-fault: eco-sources eco-synth-ihp eco-gds
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(eco_handoff_env)
