VIEWS_DB ?= $(PNR_RESULTS)/final.odb
# 0 for a placed database, whose views then rest on wire estimates and ideal clocks
VIEWS_ROUTED ?= 1
VIEWS_DIR ?= build/views
VIEWS_SDC ?= constraints/views.sdc
VIEWS_CELL_LIBS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEWS_RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_ARC_PORT ?= tx_data[0]
STA ?= sta
TCLSH ?= tclsh

# slowest corner first and fastest last, for the order of extraction and for the check
views_corners := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views_rules_ss_100C_1v60 := max
views_rules_tt_025C_1v80 := nom
views_rules_ff_n40C_1v95 := min
views_role_ss_100C_1v60 := slow
views_role_tt_025C_1v80 := typical
views_role_ff_n40C_1v95 := fast
views_cell_lib = $(VIEWS_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib
views_corner_list := $(foreach corner,$(views_corners),$(corner) $(views_role_$(corner)) $(call views_cell_lib,$(corner)))

views_work := $(VIEWS_DIR)/work
views_spefs := $(foreach corner,$(views_corners),$(VIEWS_DIR)/$(PNR_DESIGN)_$(corner).spef)
views_libs := $(foreach corner,$(views_corners),$(VIEWS_DIR)/$(PNR_DESIGN)_$(corner).lib)
views_sdcs := $(VIEWS_DIR)/$(PNR_DESIGN)_func.sdc $(VIEWS_DIR)/$(PNR_DESIGN)_shift.sdc
views_files := $(VIEWS_DIR)/$(PNR_DESIGN).lef $(VIEWS_DIR)/$(PNR_DESIGN).v $(views_spefs) $(views_libs) $(views_sdcs)
views_constraints := $(sort $(VIEWS_SDC) $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
views_common := $(VIEWS_DB) flow/views.tcl flow/settings.tcl $(PNR_PLATFORM)/setRC.tcl
views_inputs := $(foreach corner,$(views_corners),$(views_work)/$(corner).inputs)
views_env = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ROUTED=$(VIEWS_ROUTED)

.PHONY: views views-check views-clean
.SECONDARY: $(views_inputs)

# the same content-tracked scheme as the layout stages
$(views_work)/abstract.inputs: $(VIEWS_DB) $(PNR_LIBS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(views_common) $(PNR_LIBS) $(foreach rules,max nom min,$(VIEWS_RC_RULES).$(rules).calibre); \
	  echo '$(VIEWS_ROUTED) $(PNR_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the committed views start with a line that names the target, in place of the tool's own
# arguments: file, comment start, comment end
define views_first_line
	@head -n 1 $(1) | grep -qF '$(2) generated-by: ' || { echo "$(1): no generated-by line to replace"; exit 1; }
	sed -i '1s|.*|$(2) made by make views from $(VIEWS_DB)$(if $(3), $(3))|' $(1)
endef

$(VIEWS_DIR)/$(PNR_DESIGN).lef $(VIEWS_DIR)/$(PNR_DESIGN).v $(views_spefs) &: $(views_work)/abstract.inputs
	VIEWS_STEP=abstract $(views_env) \
	  VIEWS_RC_RULES="$(foreach corner,$(views_corners),$(corner) $(VIEWS_RC_RULES).$(views_rules_$(corner)).calibre)" \
	  $(LAYPNR) -exit flow/views.tcl > $(views_work)/abstract.log 2>&1 \
	  || { tail -n 30 $(views_work)/abstract.log; exit 1; }
	$(call views_first_line,$(VIEWS_DIR)/$(PNR_DESIGN).lef,#)

# one session a corner, so that the fast model never takes the slow corner's delays
$(views_work)/%.inputs: $(VIEWS_DIR)/$(PNR_DESIGN)_%.spef $(PNR_SRAM_LIB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(views_common) $(views_constraints) $(call views_cell_lib,$*) $(PNR_SRAM_LIB) $<; \
	  echo '$(VIEWS_ROUTED) $(PNR_THREADS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/$(PNR_DESIGN)_%.lib: $(views_work)/%.inputs
	VIEWS_STEP=timing VIEWS_CORNER=$* SIGNOFF_ROLE=$(views_role_$*) SDC_FILE=$(VIEWS_SDC) \
	  LIB_FILES="$(call views_cell_lib,$*) $(PNR_SRAM_LIB)" $(views_env) \
	  $(LAYPNR) -exit flow/views.tcl > $(views_work)/$*.log 2>&1 \
	  || { tail -n 30 $(views_work)/$*.log; exit 1; }
	$(call pnr_unmatched,$(views_work)/$*.log)
	$(call views_first_line,$@,/*,*/)

# each mode's constraints written out flat from the routed netlist and its parasitics, with
# every corner in one session of the timer
$(VIEWS_DIR)/$(PNR_DESIGN)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/flat_sdc.tcl \
  $(VIEWS_DIR)/$(PNR_DESIGN).v $(views_spefs) $(PNR_SRAM_LIB)
	@mkdir -p $(views_work)
	SDC_SOURCE=$< SDC_OUT=$@ $(views_env) SRAM_LIB=$(PNR_SRAM_LIB) VIEWS_CORNERS="$(views_corner_list)" \
	  $(STA) -no_init -exit scripts/flat_sdc.tcl > $(views_work)/$*_sdc.log 2>&1 \
	  || { tail -n 30 $(views_work)/$*_sdc.log; rm -f $@; exit 1; }
	@if grep -E '^(Error|Warning).*(not found|does nothing|no valid objects)' $(views_work)/$*_sdc.log; then \
	  echo "$(views_work)/$*_sdc.log: constraints match nothing"; rm -f $@; exit 1; fi

views: $(views_files)
	@for view in $^; do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	@ls -l $^

# the abstract's ports, each model against the flat block under the flat constraints, the
# parasitics against the netlist, and the flat constraints against the project's
views-check: views
	$(views_env) CHECK_WORK=$(views_work)/check ARC_PORT='$(VIEWS_ARC_PORT)' STA=$(STA) \
	  ARC_SRAM_LIB=$(PNR_SRAM_LIB) VIEWS_CORNERS="$(views_corner_list)" SDC_MODES="func shift" \
	  $(TCLSH) scripts/check_views.tcl

views-clean:
	rm -rf $(VIEWS_DIR)

# the clock report at the typical corner, on the typical parasitics that the views extract
.PHONY: clock-report-typical
clock-report-typical: $(VIEWS_DIR)/$(PNR_DESIGN)_tt_025C_1v80.spef scripts/clock_report.tcl
	@mkdir -p $(PNR_RESULTS)/reports
	for mode in func shift; do \
	  CORNER=typical REPORT_DEF=$(PNR_RESULTS)/final.def REPORT_SPEF=$< REPORT_SDC=constraints/$$mode.sdc \
	  TYPICAL_LIB_FILES="$(call views_cell_lib,tt_025C_1v80) $(PNR_SRAM_LIB)" \
	  $(PNR_TOOL) -no_init -exit scripts/clock_report.tcl > $(PNR_RESULTS)/reports/clock_$${mode}_typical.log 2>&1 \
	    || { tail -n 20 $(PNR_RESULTS)/reports/clock_$${mode}_typical.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(PNR_RESULTS)/reports/clock_$${mode}_typical.log; \
	done
