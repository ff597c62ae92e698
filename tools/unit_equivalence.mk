# the golden is the reference of release 1.2's unit, kept under tests/cases, and only eqcheck's
# exit code 0 passes; the fault case passes only on exit code 1
export PDK_ROOT ?= /opt/pdk

descrambler_top := pxe_descrambler
descrambler_rtl := rtl/pxe_descrambler.sv
descrambler_golden_rtl := tests/cases/descrambler_release_1_2/pxe_descrambler.sv
descrambler_dir := build/descrambler_eqcheck
descrambler_lib := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
descrambler_tools := tools/unit_synth.tcl constraints/unit.sdc tools/eqcheck/unit.yaml.in tools/unit_equivalence.mk

# the planted fault: the x^4 tap taken out of the feedback mask 0x39 (x^5 + x^4 + x^3 + 1)
descrambler_tap := 16'h0039
descrambler_fault_tap := 16'h0029

# arguments: folder, sources; UNIT_GOAL may name a goal of synthesize
define descrambler_synth
	rm -rf $1
	mkdir -p $1
	gatesyn --run-record $1/run.json tools/unit_synth.tcl $1 $(descrambler_top) constraints/unit.sdc $2 > $1/synth.log 2>&1 \
	    || { tail -20 $1/synth.log; exit 1; }
	grep -h 'FLOW-040' $1/synth.log
endef

# arguments: folder of the synthesized candidate; leaves eqcheck's exit code in that folder
define descrambler_eqcheck
	rm -rf $1/eqcheck
	mkdir -p $1/eqcheck/in
	cp -r $(descrambler_dir)/golden/golden.ref.v $(descrambler_dir)/golden/golden.ref.v.boxes $1/eqcheck/in/
	cp -r $1/unit.v $1/stages $1/eqcheck/in/
	golden_x=free; \
	if grep -qE '^(undriven|full_case|parallel_case) ' $(descrambler_dir)/golden/golden.ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(descrambler_top)|' -e 's|@LIBERTY@|$(descrambler_lib)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    tools/eqcheck/unit.yaml.in > $1/eqcheck/job.yaml
	cd $$(realpath $1/eqcheck) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
endef

$(descrambler_dir)/golden/golden.ref.v: $(descrambler_golden_rtl) $(descrambler_tools)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn ref --top $(descrambler_top) --lib $(descrambler_lib) -o $@.part --findings $(@D)/golden.ref.findings \
	    $(descrambler_golden_rtl) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	mv $@.part.boxes $@.boxes
	mv $@.part $@

$(descrambler_dir)/unit/unit.v: $(descrambler_rtl) $(descrambler_tools)
	$(call descrambler_synth,$(@D),$(descrambler_rtl))

$(descrambler_dir)/unit/eqcheck/passed: $(descrambler_dir)/unit/unit.v $(descrambler_dir)/golden/golden.ref.v
	$(call descrambler_eqcheck,$(descrambler_dir)/unit)
	tail -n 1 $(@D)/eqcheck.log
	test "$$(cat $(@D)/exit_code)" = 0 || { tail -n 20 $(@D)/eqcheck.log; echo "descrambler: eqcheck exit $$(cat $(@D)/exit_code), not proved equal"; exit 1; }
	touch $@

# the faulty copy, made from the new unit by one edit that must land exactly once
$(descrambler_dir)/fault/pxe_descrambler.sv: $(descrambler_rtl) $(descrambler_tools)
	mkdir -p $(@D)
	test "$$(grep -c "$(descrambler_tap)" $(descrambler_rtl))" = 1 \
	    || { echo "$(descrambler_rtl): the tap mask $(descrambler_tap) is not there once"; exit 1; }
	sed -e "s/$(descrambler_tap)/$(descrambler_fault_tap)/" $(descrambler_rtl) > $@.part
	test "$$(diff $(descrambler_rtl) $@.part | grep -c '^>')" = 1
	mv $@.part $@

$(descrambler_dir)/fault/synth/unit.v: $(descrambler_dir)/fault/pxe_descrambler.sv
	$(call descrambler_synth,$(@D),$<)

$(descrambler_dir)/fault/synth/eqcheck/caught: $(descrambler_dir)/fault/synth/unit.v $(descrambler_dir)/golden/golden.ref.v
	$(call descrambler_eqcheck,$(descrambler_dir)/fault/synth)
	tail -n 1 $(@D)/eqcheck.log
	test "$$(cat $(@D)/exit_code)" = 1 || { tail -n 20 $(@D)/eqcheck.log; echo "descrambler fault: eqcheck exit $$(cat $(@D)/exit_code), the planted fault was not caught"; exit 1; }
	echo "descrambler fault: caught, $(descrambler_tap) -> $(descrambler_fault_tap) is not equivalent"
	touch $@

# both units built for speed at the same constraints; the worst path of each
$(descrambler_dir)/timing/report.txt: $(descrambler_rtl) $(descrambler_golden_rtl) $(descrambler_tools)
	$(call descrambler_synth,$(@D)/release_1_2,$(descrambler_golden_rtl))
	$(call descrambler_synth,$(@D)/new,$(descrambler_rtl))
	for unit in release_1_2 new; do \
	    paths=$(@D)/$$unit/paths.txt; \
	    echo "$$unit: $$(grep -m1 '^Endpoint' $$paths | cut -d, -f1), from $$(grep -m1 '^Startpoint' $$paths | cut -d' ' -f2 | tr -d ,)," \
	        "$$(awk '/^Endpoint/ { n++ } n == 1 && / -> / && !/CLK -> Q/' $$paths | wc -l) cells," \
	        "arrival $$(grep -m1 'arrival at' $$paths | awk '{ print $$1 }') ns"; \
	done > $@.part
	mv $@.part $@

.PHONY: descrambler-equivalence descrambler-equivalence-fault descrambler-timing
descrambler-equivalence: $(descrambler_dir)/unit/eqcheck/passed
descrambler-equivalence-fault: $(descrambler_dir)/fault/synth/eqcheck/caught
descrambler-timing: export UNIT_GOAL = speed
descrambler-timing: $(descrambler_dir)/timing/report.txt
	cat $<
