# the proof passes only on eqcheck's exit code 0 with its EQUIVALENT verdict, and a fault case
# only on exit code 1 with a counterexample
export PDK_ROOT ?= /opt/pdk

mutant95_top := pxe_regs_match
mutant95_match := rtl/pxe_match.sv
mutant95_rtl := rtl/pxe_regs.sv $(mutant95_match) rtl/pxe_sync.sv rtl/sky130/pxe_clock_gate.sv tests/pxe_regs_match.sv
mutant95_dir := build/mutant95
mutant95_lib := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mutant95_tools := tools/mutant95.mk tools/unit_synth.tcl constraints/unit.sdc tools/eqcheck/mutant95.yaml.in \
  tools/eqcheck/unit.yaml.in

# the value load's condition, one line for every rule of the generate loop
mutant95_load := end else if (value_write) begin
mutant95_stuck := end else if (value_write || rule == 17) begin

# fault: rule 17 takes its action half at the commit edge, from the previous commit's fields
mutant95_action_load := end else if (action_write) begin
mutant95_action_early := end else if (rule == 17 ? value_write : action_write) begin

# a copy of the matcher with one line edited, which must be there exactly once
# arguments: copy, line, edited line
define mutant95_edit
	mkdir -p $(dir $1)
	test "$$(grep -cF '$2' $(mutant95_match))" = 1 \
	    || { echo "$(mutant95_match): '$2' is not there once"; exit 1; }
	sed -e 's/$2/$3/' $(mutant95_match) > $1.part
	test "$$(diff $(mutant95_match) $1.part | grep -c '^>')" = 1
	grep -qF '$3' $1.part
	mv $1.part $1
endef

# the copy is synthesized with the rest and proved equal to its own source register by register,
# so that the sequential job speaks of the edited RTL
# arguments: folder, edited matcher
define mutant95_synth
	rm -rf $1
	mkdir -p $1
	gatesyn --run-record $1/run.json tools/unit_synth.tcl $1 $(mutant95_top) constraints/unit.sdc \
	    $(subst $(mutant95_match),$2,$(mutant95_rtl)) > $1/synth.log 2>&1 || { tail -20 $1/synth.log; exit 1; }
	awk -F '\t' '$$1 == "u_match.g_rule[17].rule_value[0]" && $$2 == "kept" { found = 1 } END { exit !found }' \
	    $1/unit.registers.tsv || { echo "$1: rule 17's value register is not kept"; exit 1; }
	mkdir -p $1/faithful/in
	cp $1/unit.ref.v $1/faithful/in/golden.ref.v
	cp $1/unit.ref.v.boxes $1/faithful/in/golden.ref.v.boxes
	cp -r $1/unit.v $1/stages $1/faithful/in/
	sed -e 's|@TOP@|$(mutant95_top)|' -e 's|@LIBERTY@|$(mutant95_lib)|' -e 's|@GOLDEN_X@|free|' \
	    tools/eqcheck/unit.yaml.in > $1/faithful/job.yaml
	cd $$(realpath $1/faithful) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -n 5 eqcheck.log; echo "$1: the netlist is not proved equal to its source"; exit 1; }
endef

# arguments: folder of the job, folder of the synthesized candidate, job file; leaves the exit code
define mutant95_eqcheck
	rm -rf $1
	mkdir -p $1/in
	cp $(mutant95_dir)/golden/golden.ref.v $(mutant95_dir)/golden/golden.ref.v.boxes $1/in/
	cp -r $2/unit.v $2/stages $1/in/
	sed -e 's|@TOP@|$(mutant95_top)|' -e 's|@LIBERTY@|$(mutant95_lib)|' $3 > $1/job.yaml
	cd $$(realpath $1) && { timeout 900 eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
endef

# the depth is given in frames of the trace, two to a clock period, and in rising edges of clk
# arguments: folder of the job, name of the case
define mutant95_caught
	test "$$(cat $1/exit_code)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $1/eqcheck.log \
	    && grep -q '"frames":[0-9]' $1/report.json && test -s $1/difference.vcd \
	    || { tail -n 5 $1/eqcheck.log; echo "$2: eqcheck exit $$(cat $1/exit_code), not caught with a counterexample"; exit 1; }
	port=$$(grep -m1 -o 'Found difference for PO: [^ ]*' $1/eqcheck.log | cut -d' ' -f5); \
	frames=$$(grep -m1 -o '"frames":[0-9]*' $1/report.json | cut -d: -f2); \
	edges=$$(awk '$$1 == "$$var" && $$5 == "clk" && id == "" { id = $$4 } \
	    /^[01]/ && substr($$0, 2) == id { if ($$0 ~ /^1/ && last == "0") edges++; last = substr($$0, 1, 1) } \
	    END { print edges + 0 }' $1/difference.vcd); \
	echo "$2: caught, $$port differs at frame $$frames, after $$edges rising edges of clk" | tee $1/caught.txt
endef

$(mutant95_dir)/golden/golden.ref.v: $(mutant95_rtl) $(mutant95_tools)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn ref --top $(mutant95_top) --lib $(mutant95_lib) -o $@.part --findings $(@D)/golden.ref.findings \
	    $(mutant95_rtl) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	mv $@.part.boxes $@.boxes
	mv $@.part $@

$(mutant95_dir)/stuck/pxe_match.sv: $(mutant95_rtl) $(mutant95_tools)
	$(call mutant95_edit,$@,$(mutant95_load),$(mutant95_stuck))

$(mutant95_dir)/stuck/synth/unit.v: $(mutant95_dir)/stuck/pxe_match.sv
	$(call mutant95_synth,$(@D),$<)

$(mutant95_dir)/stuck/proof/passed: $(mutant95_dir)/stuck/synth/unit.v $(mutant95_dir)/golden/golden.ref.v
	$(call mutant95_eqcheck,$(@D),$(mutant95_dir)/stuck/synth,tools/eqcheck/mutant95.yaml.in)
	tail -n 1 $(@D)/eqcheck.log
	test "$$(cat $(@D)/exit_code)" = 0 && grep -q 'Verdict: EQUIVALENT (exit 0)' $(@D)/eqcheck.log \
	    && grep -q '"verdict":"EQUIVALENT"' $(@D)/report.json \
	    || { tail -n 20 $(@D)/eqcheck.log; echo "mutant 95: eqcheck exit $$(cat $(@D)/exit_code), not proved equal"; exit 1; }
	echo "mutant 95: proved equal to the design at every output from a reset, with scan_en at 0"
	touch $@

# fault a: the same mutant with scan_en free, in a job that loses its constants line and nothing else
$(mutant95_dir)/stuck/scan_free.yaml.in: tools/eqcheck/mutant95.yaml.in
	mkdir -p $(@D)
	sed -e '/^constants: {scan_en: 0}$$/d' $< > $@.part
	test "$$(diff $< $@.part | grep -c '^<')" = 1
	mv $@.part $@

$(mutant95_dir)/stuck/scan_free/caught: $(mutant95_dir)/stuck/synth/unit.v $(mutant95_dir)/golden/golden.ref.v \
  $(mutant95_dir)/stuck/scan_free.yaml.in
	$(call mutant95_eqcheck,$(@D),$(mutant95_dir)/stuck/synth,$(mutant95_dir)/stuck/scan_free.yaml.in)
	$(call mutant95_caught,$(@D),mutant 95 with scan_en free)
	touch $@

# fault b: a real difference, which only a commit of rule 17 followed by a read or a match can show
$(mutant95_dir)/action_early/pxe_match.sv: $(mutant95_rtl) $(mutant95_tools)
	$(call mutant95_edit,$@,$(mutant95_action_load),$(mutant95_action_early))

$(mutant95_dir)/action_early/synth/unit.v: $(mutant95_dir)/action_early/pxe_match.sv
	$(call mutant95_synth,$(@D),$<)

$(mutant95_dir)/action_early/eqcheck/caught: $(mutant95_dir)/action_early/synth/unit.v \
  $(mutant95_dir)/golden/golden.ref.v
	$(call mutant95_eqcheck,$(@D),$(mutant95_dir)/action_early/synth,tools/eqcheck/mutant95.yaml.in)
	$(call mutant95_caught,$(@D),rule 17's action half one edge early)
	touch $@

.PHONY: mutant95-proof mutant95-proof-fault
mutant95-proof: $(mutant95_dir)/stuck/proof/passed
mutant95-proof-fault: $(mutant95_dir)/stuck/scan_free/caught $(mutant95_dir)/action_early/eqcheck/caught
