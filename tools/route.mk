ROUTE_SDC ?= $(PNR_SDC)
ROUTE_FAST_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
ROUTE_RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ROUTE_CELL_GDS ?= $(PNR_PLATFORM)/gds/sky130_fd_sc_hd.gds
ROUTE_SRAM_GDS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds
ROUTE_KLAYOUT_TECH ?= $(PNR_PLATFORM)/sky130hd.lyt
PICTURE_WIDTH ?= 800
PYTHON_EXE ?= python3

ROUTE_INPUTS = $(PNR_INPUTS) $(ROUTE_SDC) $(ROUTE_FAST_LIB) $(ROUTE_RC_RULES).max.calibre \
  $(ROUTE_RC_RULES).min.calibre flow/session.tcl flow/clock_trunk.tcl flow/clock_balance.tcl

# both corners in each session: the slow one with maximum wire rules, the fast one with minimum
route_env = SDC_FILE=$(ROUTE_SDC) LIB_FILES= SLOW_LIB_FILES="$(PNR_LIBS)" \
  FAST_LIB_FILES="$(ROUTE_FAST_LIB) $(PNR_SRAM_LIB)" \
  SLOW_RC_RULES=$(ROUTE_RC_RULES).max.calibre FAST_RC_RULES=$(ROUTE_RC_RULES).min.calibre

.PHONY: cts global-route route eco finish gds picture picture-trunk clock-report route-clean

# the same content-tracked scheme as the placement stages
define route_stage
$(PNR_RESULTS)/$(1).inputs: $(PNR_RESULTS)/$(3).odb FORCE
	@mkdir -p $(PNR_RESULTS)/logs
	@{ sha256sum $(ROUTE_INPUTS) flow/$(2) $(PNR_RESULTS)/$(3).odb; echo '$(4) $(PNR_THREADS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_RESULTS)/$(1).odb: $(PNR_RESULTS)/$(1).inputs
	STAGE=$(1) INPUT_DB=$(PNR_RESULTS)/$(3).odb $(4) $(route_env) $(LAYPNR) -exit flow/$(2) \
	  > $(PNR_RESULTS)/logs/$(1).log 2>&1 || { tail -n 30 $(PNR_RESULTS)/logs/$(1).log; exit 1; }
	$(call pnr_unmatched,$(PNR_RESULTS)/logs/$(1).log)
endef

$(eval $(call route_stage,10_cts,cts.tcl,9_place,))
$(eval $(call route_stage,11_global_route,route.tcl,10_cts,ROUTE_STEP=global))
$(eval $(call route_stage,12_detail_route,route.tcl,11_global_route,ROUTE_STEP=detail))
$(eval $(call route_stage,13_eco,eco.tcl,12_detail_route,))
$(eval $(call route_stage,final,finish.tcl,13_eco,))

cts: $(PNR_RESULTS)/10_cts.odb
global-route: $(PNR_RESULTS)/11_global_route.odb
route: $(PNR_RESULTS)/12_detail_route.odb
eco: $(PNR_RESULTS)/13_eco.odb
finish: $(PNR_RESULTS)/final.odb

# KLayout merges the cells' and macros' layouts into the routed DEF
$(PNR_RESULTS)/final.gds: $(PNR_RESULTS)/final.odb scripts/gds_merge.py $(PNR_LEFS) $(ROUTE_CELL_GDS) $(ROUTE_SRAM_GDS)
	$(PYTHON_EXE) scripts/gds_merge.py --def $(PNR_RESULTS)/final.def --tech $(ROUTE_KLAYOUT_TECH) \
	  $(foreach lef,$(PNR_LEFS),--lef $(lef)) --gds $(ROUTE_CELL_GDS) --gds $(ROUTE_SRAM_GDS) \
	  --top $(PNR_DESIGN) $(PNR_RESULTS)/final.part.gds > $(PNR_RESULTS)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_RESULTS)/logs/gds.log; exit 1; }
	mv $(PNR_RESULTS)/final.part.gds $@
	cat $(PNR_RESULTS)/logs/gds.log

gds: $(PNR_RESULTS)/final.gds

$(PNR_RESULTS)/layout.png: $(PNR_RESULTS)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_RESULTS)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(PNR_RESULTS)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_RESULTS)/logs/picture.log; exit 1; }
	test -s $@

picture: $(PNR_RESULTS)/layout.png

# the trunk, branch, gate branch and tap nets of clk alone
$(PNR_RESULTS)/clock_trunk.png: $(PNR_RESULTS)/final.odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_RESULTS)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_NETS='clknet_[tbg]*' $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(PNR_RESULTS)/logs/picture_trunk.log 2>&1 \
	  || { tail -n 20 $(PNR_RESULTS)/logs/picture_trunk.log; exit 1; }
	test -s $@

picture-trunk: $(PNR_RESULTS)/clock_trunk.png

# skew, insertion delay and port registers of the final layout, one mode and corner a session
clock-report: $(PNR_RESULTS)/final.odb scripts/clock_report.tcl
	@mkdir -p $(PNR_RESULTS)/reports
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner REPORT_DEF=$(PNR_RESULTS)/final.def REPORT_SPEF=$(PNR_RESULTS)/final.$$corner.spef \
	  REPORT_SDC=constraints/$$mode.sdc SLOW_LIB_FILES="$(PNR_LIBS)" FAST_LIB_FILES="$(ROUTE_FAST_LIB) $(PNR_SRAM_LIB)" \
	  $(PNR_TOOL) -no_init -exit scripts/clock_report.tcl > $(PNR_RESULTS)/reports/clock_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR_RESULTS)/reports/clock_$${mode}_$$corner.log; exit 1; }; \
	  echo "mode $$mode"; sed -n '/^clock report/,$$p' $(PNR_RESULTS)/reports/clock_$${mode}_$$corner.log; \
	done; done

route-clean:
	rm -rf $(PNR_RESULTS)/1[0-9]_* $(PNR_RESULTS)/final.* $(PNR_RESULTS)/layout.png
