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

$(eco_rtl) $(eco_ihp_rtl): $(ECO_DIR)/rtl/patched ;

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
