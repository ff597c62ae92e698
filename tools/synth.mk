include scripts/sram_views.mk

SYNTH_RTL ?= $(wildcard rtl/*.sv) $(wildcard rtl/sky130/*.sv)
SYNTH_IHP_RTL ?= $(wildcard rtl/*.sv) $(wildcard rtl/ihp/*.sv)
synth_inputs := tools/synth.tcl $(wildcard constraints/*.sdc)

ihp_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
ihp_sram_lib := $(ihp_sram)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
ihp_sram_lef := $(ihp_sram)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# RULES=n synthesizes another rule count without an edit of the RTL
export PXE_RULES = $(RULES)

# arguments: kit, folder, SRAM Liberty, SRAM LEF, sources
define gatesyn_run
	rm -rf $2/stages $2/pxe.v
	mkdir -p $2
	PXE_KIT=$1 gatesyn --run-record $2/run.json tools/synth.tcl $2 $3 $4 $5 > $2/synth.log 2>&1 \
	    || { tail -20 $2/synth.log; exit 1; }
	grep -h 'FLOW-040' $2/synth.log
endef

# a run is redone when the content of its inputs changes, whatever their dates
# arguments: folder, inputs
define synth_stamp
	@mkdir -p $1
	@sha256sum $2 > $1/inputs.new
	@echo 'RULES=$(RULES)' >> $1/inputs.new
	@if cmp -s $1/inputs.new $1/inputs; then rm $1/inputs.new; else mv $1/inputs.new $1/inputs; fi
endef

.PHONY: synth-force
synth-force:

build/synth/inputs: synth-force $(sram_lib) $(sram_lef)
	$(call synth_stamp,build/synth,$(synth_inputs) $(SYNTH_RTL) $(sram_lib) $(sram_lef))

build/synth_ihp/inputs: synth-force
	$(call synth_stamp,build/synth_ihp,$(synth_inputs) $(SYNTH_IHP_RTL) $(ihp_sram_lib) $(ihp_sram_lef))

build/synth/pxe.v: build/synth/inputs
	$(call gatesyn_run,sky130,build/synth,$(sram_lib),$(sram_lef),$(SYNTH_RTL))

build/synth_ihp/pxe.v: build/synth_ihp/inputs
	$(call gatesyn_run,ihp,build/synth_ihp,$(ihp_sram_lib),$(ihp_sram_lef),$(SYNTH_IHP_RTL))

sky130_slow_lib := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ihp_slow_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one level down
define eqcheck_run
	rm -rf $1/eqcheck
	mkdir -p $1/eqcheck/in
	cp -r $1/pxe.v $1/pxe.ref.v $1/pxe.ref.v.boxes $1/stages $1/eqcheck/in/
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $1/pxe.ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@LIBERTY@|$2|' -e 's|@MACRO_LIBERTY@|$(abspath $3)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    tools/eqcheck/pxe.yaml.in > $1/eqcheck/job.yaml
	cd $$(realpath $1/eqcheck) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -20 eqcheck.log; exit 1; }
	tail -1 $1/eqcheck/eqcheck.log
	touch $1/eqcheck/passed
endef

build/synth/eqcheck/passed: build/synth/pxe.v tools/eqcheck/pxe.yaml.in
	$(call eqcheck_run,build/synth,$(sky130_slow_lib),$(sram_lib))

build/synth_ihp/eqcheck/passed: build/synth_ihp/pxe.v tools/eqcheck/pxe.yaml.in
	$(call eqcheck_run,build/synth_ihp,$(ihp_slow_lib),$(ihp_sram_lib))

.PHONY: synth synth-ihp synth-equivalence synth-ihp-equivalence
synth: build/synth/pxe.v
synth-ihp: build/synth_ihp/pxe.v
synth-equivalence: build/synth/eqcheck/passed
synth-ihp-equivalence: build/synth_ihp/eqcheck/passed
