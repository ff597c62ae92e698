include scripts/sram_views.mk

PNR_DESIGN ?= pxe
PNR_RESULTS ?= build/flow
PNR_THREADS ?= 4
PNR_NETLIST ?= build/synth/pxe.v
PNR_SDC ?= constraints/flow.sdc
PNR_REPORT_SDC ?= constraints/func.sdc
PNR_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd
PNR_SRAM_LEF ?= $(sram_lef)
PNR_SRAM_LIB ?= $(sram_lib)
PNR_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LAYPNR ?= laypnr
OPENROAD ?= openroad
# shell of the layout checks
PNR_TOOL ?= $(LAYPNR)

PNR_LEFS = $(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(PNR_SRAM_LEF)
PNR_LIBS = $(PNR_CELL_LIB) $(PNR_SRAM_LIB)
# the flow's constraints source the other constraint files and the sign-off helper
PNR_SDC_SOURCES = $(sort $(PNR_SDC) $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl
PNR_INPUTS = $(PNR_NETLIST) $(PNR_SDC_SOURCES) $(PNR_LEFS) $(PNR_LIBS) $(PNR_PLATFORM)/setRC.tcl flow/common.tcl flow/settings.tcl \
  flow/abstract.tcl views/release-1.2/pxe.lef \
  flow/spares.tcl flow/decap.tcl
PNR_PLACED = $(PNR_RESULTS)/9_place.def

export NUM_CORES := $(PNR_THREADS)
export DESIGN_NAME := $(PNR_DESIGN)
export NETLIST := $(PNR_NETLIST)
export SDC_FILE := $(PNR_SDC)
export PLATFORM_DIR := $(PNR_PLATFORM)
export TECH_LEF := $(word 1,$(PNR_LEFS))
export SC_LEF := $(word 2,$(PNR_LEFS))
export ADDITIONAL_LEFS := $(wordlist 3,$(words $(PNR_LEFS)),$(PNR_LEFS))
export LIB_FILES := $(PNR_LIBS)
export RESULTS_DIR := $(PNR_RESULTS)

.DELETE_ON_ERROR:
.PHONY: floorplan scan_swap macros pins taps pdn place_initial scan_stitch place place-report check-floorplan check-floorplan-fault pnr-clean FORCE

# a stage reruns when the content of its inputs changes, whatever their dates
define pnr_stage
$(PNR_RESULTS)/$(1).inputs: $(PNR_NETLIST) $(PNR_LIBS) $(PNR_SRAM_LEF) $(if $(3),$(PNR_RESULTS)/$(3).odb) FORCE
	@mkdir -p $(PNR_RESULTS)/logs
	@sha256sum $(PNR_INPUTS) flow/$(2) $(if $(3),$(PNR_RESULTS)/$(3).odb) > $$@.new
	@echo '$(4) $(PNR_THREADS)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_RESULTS)/$(1).odb: $(PNR_RESULTS)/$(1).inputs
	STAGE=$(1) $(if $(3),INPUT_DB=$(PNR_RESULTS)/$(3).odb) $(4) $(LAYPNR) -exit flow/$(2) > $(PNR_RESULTS)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_RESULTS)/logs/$(1).log; exit 1; }
	$(call pnr_unmatched,$(PNR_RESULTS)/logs/$(1).log)
endef

# a constraint whose objects are not found is an error of the flow
define pnr_unmatched
	@if grep -E '^\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(1); then \
	  echo "$(1): constraints match nothing"; exit 1; fi
endef

$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,,))
$(eval $(call pnr_stage,2_scan_swap,scan.tcl,1_floorplan,SCAN_STEP=swap))
$(eval $(call pnr_stage,3_macros,macros.tcl,2_scan_swap,))
$(eval $(call pnr_stage,4_pins,pins.tcl,3_macros,))
$(eval $(call pnr_stage,5_taps,taps.tcl,4_pins,))
$(eval $(call pnr_stage,6_pdn,pdn.tcl,5_taps,))
$(eval $(call pnr_stage,7_place_initial,place.tcl,6_pdn,PLACE_STEP=initial))
$(eval $(call pnr_stage,8_scan_stitch,scan.tcl,7_place_initial,SCAN_STEP=stitch))
$(eval $(call pnr_stage,9_place,place.tcl,8_scan_stitch,PLACE_STEP=final))

# the placed design timed in the functional mode at the slow corner, as sign-off reads it
$(PNR_RESULTS)/reports/place.inputs: $(PNR_RESULTS)/9_place.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(PNR_INPUTS) $(PNR_REPORT_SDC) flow/report.tcl $(PNR_RESULTS)/9_place.odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_RESULTS)/reports/place.rpt: $(PNR_RESULTS)/reports/place.inputs
	STAGE=report INPUT_DB=$(PNR_RESULTS)/9_place.odb SDC_FILE=$(PNR_REPORT_SDC) SIGNOFF_ROLE=slow \
	  $(LAYPNR) -exit flow/report.tcl > $@.log 2>&1 || { tail -n 30 $@.log; exit 1; }
	$(call pnr_unmatched,$@.log)
	grep -v -e '^read ' -e '^generated-by' -e '^\[' $@.log > $@

floorplan: $(PNR_RESULTS)/1_floorplan.odb
scan_swap: $(PNR_RESULTS)/2_scan_swap.odb
macros: $(PNR_RESULTS)/3_macros.odb
pins: $(PNR_RESULTS)/4_pins.odb
taps: $(PNR_RESULTS)/5_taps.odb
pdn: $(PNR_RESULTS)/6_pdn.odb
place_initial: $(PNR_RESULTS)/7_place_initial.odb
scan_stitch: $(PNR_RESULTS)/8_scan_stitch.odb
place: $(PNR_RESULTS)/9_place.odb
place-report: $(PNR_RESULTS)/reports/place.rpt

check-floorplan: place
	PLACED_DEF=$(PNR_PLACED) FLOORPLAN_DEF=$(PNR_RESULTS)/1_floorplan.def $(PNR_TOOL) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-fault: place
	OPENROAD=$(PNR_TOOL) ./tests/cases/floorplan_fault/run.sh $(PNR_PLACED) $(PNR_RESULTS)/1_floorplan.def

pnr-clean:
	rm -rf $(PNR_RESULTS)/[0-9]_* $(PNR_RESULTS)/reports $(PNR_RESULTS)/logs
