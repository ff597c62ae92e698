# the placed netlist against the RTL, in functional mode: scan_en is held at 0 and the scan
# outputs, which the RTL ties low, are taken off both sides
eqplace := build/eqplace

$(eqplace)/inputs: $(PNR_RESULTS)/9_place.odb $(SYNTH_RTL) flow/netlist.tcl tools/eqcheck/placed.yaml FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the netlist without scan_out and the reference without it, then the job
# arguments: folder, netlist, SRAM Liberty, RTL if not the released one
define eqcheck_scan_off
	sed -e '/^module pxe/,/);/s/\bscan_out\b,\?//' -e 's/^\( *\)output \(\[7:0\] \)\?scan_out;/\1wire [7:0] scan_out;/' \
	  $2 > $1/in/pxe.v
	grep -q 'wire \[7:0\] scan_out;' $1/in/pxe.v
	gatesyn ref --top pxe --lib $(sky130_slow_lib) --lib $3 --remove-port scan_out \
	  -o $1/in/pxe.ref.v --findings $1/in/pxe.ref.findings $(or $4,$(SYNTH_RTL)) > $1/ref.log 2>&1 \
	  || { tail -n 20 $1/ref.log; exit 1; }
	sed -e 's|@LIBERTY@|$(sky130_slow_lib)|' -e 's|@MACRO_LIBERTY@|$(abspath $3)|' \
	  tools/eqcheck/placed.yaml > $1/job.yaml
	cd $$(realpath $1) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -n 20 eqcheck.log; exit 1; }
	tail -n 1 $1/eqcheck.log
endef

$(eqplace)/passed: $(eqplace)/inputs $(sram_lib)
	rm -rf $(eqplace)/in $(eqplace)/passed
	mkdir -p $(eqplace)/in
	INPUT_DB=$(PNR_RESULTS)/9_place.odb NETLIST_OUT=$(eqplace)/placed.v $(LAYPNR) -exit flow/netlist.tcl \
	  > $(eqplace)/netlist.log 2>&1 || { tail -n 20 $(eqplace)/netlist.log; exit 1; }
	$(call eqcheck_scan_off,$(eqplace),$(eqplace)/placed.v,$(sram_lib))
	touch $@

# the hand-off netlist, routed and without fillers and taps, the same way
handoff_equivalence := $(HANDOFF_WORK)/equivalence

$(handoff_equivalence)/passed: $(HANDOFF_DIR)/$(PNR_DESIGN).v $(SYNTH_RTL) tools/eqcheck/placed.yaml $(PNR_SRAM_LIB)
	rm -rf $(handoff_equivalence)
	mkdir -p $(handoff_equivalence)/in
	$(call eqcheck_scan_off,$(handoff_equivalence),$<,$(PNR_SRAM_LIB),$(HANDOFF_RTL))
	touch $@

.PHONY: handoff-equivalence
handoff-equivalence: $(handoff_equivalence)/passed

.PHONY: place-equivalence
place-equivalence: $(eqplace)/passed
