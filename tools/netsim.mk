include scripts/sram_views.mk

NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
# the core period of the configuration, as the sign-off bench runs it
NETSIM_PERIOD_NS ?= 10
NETSIM_IHP_NETLIST ?= build/synth_ihp/pxe.v
NETSIM_SKY130_NETLIST ?= build/synth/pxe.v
NETSIM_XCHECK_NETLIST ?= build/synth/pxe.v
NETSIM_SCAN_DEF ?= build/flow/9_place.def
NETSIM_SCAN_NETLIST ?= build/netsim/scan/stitched.v
NETSIM_RTL ?= $(wildcard rtl/*.sv) $(wildcard rtl/sky130/*.sv)
NETSIM_BENCH ?= $(shell grep -h '^tb/' tb/bench.f)
NETSIM_DIR ?= build/netsim

netsim := $(NETSIM_DIR)
poppy_sim = poppy sim --seed $(NETSIM_SEED) --threads $(NETSIM_THREADS) --timescale 1ns/1ps -nospecify

# kit models without delays
sky130_models := +define+FUNCTIONAL +define+UNIT_DELAY= \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
ihp_models := +define+FUNCTIONAL \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# every target simulates again on each call, since the runs take seconds and a log must
# never stand for a netlist that the variables no longer name
.PHONY: netsim netsim-traces netsim-traces-fault netsim-xcheck netsim-xcheck-fault netsim-scan netsim-scan-fault netsim-hold-fault
.PHONY: netsim-force
netsim-force:

# workload traces
# the comparison gives the verdict, and it fails on a log without traces or BENCH PASS
# arguments: netlist, kit models, log
define netsim_workload
	mkdir -p $(dir $3)
	@test -n "$(NETSIM_BENCH)" || { echo "no testbench files in tb/bench.f"; exit 1; }
	@start=$$(date +%s); \
	$(poppy_sim) --top pxe_tb $(NETSIM_BENCH) $1 $2 +test=workload +trace +seed=$(NETSIM_SEED) +period_ns=$(NETSIM_PERIOD_NS) > $3 2>&1; \
	status=$$?; \
	echo "$3: $1, exit $$status, $$(grep -c '^TRACE' $3) trace lines, $$(( $$(date +%s) - start )) s"
endef

netsim-traces: $(NETSIM_IHP_NETLIST) $(NETSIM_SKY130_NETLIST)
	$(call netsim_workload,$(NETSIM_IHP_NETLIST),$(ihp_models),$(netsim)/traces/ihp.log)
	$(call netsim_workload,$(NETSIM_SKY130_NETLIST),$(sky130_models),$(netsim)/traces/sky130.log)
	python3 scripts/compare_traces.py $(netsim)/traces/ihp.log $(netsim)/traces/sky130.log > $(netsim)/traces/comparison.txt \
	  || { cat $(netsim)/traces/comparison.txt; exit 1; }
	cat $(netsim)/traces/comparison.txt

netsim-traces-fault: $(NETSIM_IHP_NETLIST)
	rm -rf $(netsim)/traces/fault
	$(call netsim_workload,$(NETSIM_IHP_NETLIST),$(ihp_models),$(netsim)/traces/fault/ihp.log)
	tests/cases/trace_mismatch/run.sh $(netsim)/traces/fault/ihp.log $(netsim)/traces/fault

# unknown control outputs after reset
# arguments: design files, log
define netsim_xcheck
	{ mkdir -p $(dir $2); \
	start=$$(date +%s); \
	$(poppy_sim) --top pxe_xcheck_tb -f tests/xcheck.f $1 > $2 2>&1; \
	status=$$?; \
	grep -h '^XCHECK' $2; \
	echo "$2: exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $2; }
endef

netsim-xcheck: $(NETSIM_XCHECK_NETLIST)
	$(call netsim_xcheck,$(NETSIM_RTL),$(netsim)/xcheck/rtl.log)
	$(call netsim_xcheck,$(NETSIM_XCHECK_NETLIST),$(netsim)/xcheck/netlist.log)

# the pacer's accumulator loses its reset, so tx_valid stays unknown after reset
netsim-xcheck-fault:
	rm -rf $(netsim)/xcheck/fault
	tests/cases/xcheck_reset/plant.sh $(netsim)/xcheck/fault/rtl
	! $(call netsim_xcheck,$(netsim)/xcheck/fault/rtl/*.sv,$(netsim)/xcheck/fault/xcheck.log)
	grep -q '^XCHECK FAIL tx_valid ' $(netsim)/xcheck/fault/xcheck.log
	@echo "xcheck fault case: caught"

# the SEND hold one cycle late and one cycle early: the replies run must fail on both
netsim-hold-fault:
	rm -rf $(netsim)/hold
	for fault in late early; do \
	  tests/cases/send_hold_edge/plant.sh $$fault $(netsim)/hold/$$fault || exit 1; \
	  sed -e 's|^rtl/\(sky130/\)\{0,1\}|$(netsim)/hold/'$$fault'/|' tb/bench.f > $(netsim)/hold/$$fault/bench.f; \
	  if $(poppy_sim) --top pxe_tb -f $(netsim)/hold/$$fault/bench.f +test=replies +period_ns=$(NETSIM_PERIOD_NS) \
	      > $(netsim)/hold/$$fault/replies.log 2>&1; then \
	    echo "hold fault case $$fault: not caught"; exit 1; fi; \
	  grep -m1 'BENCH FAIL.* F + [12] ' $(netsim)/hold/$$fault/replies.log \
	    || { echo "hold fault case $$fault: failed for another reason"; tail -n 5 $(netsim)/hold/$$fault/replies.log; exit 1; }; \
	done
	@echo "hold fault cases: caught"

# scan shift through every chain
# until the flow writes its final netlist, the stitched design is read from the placed DEF
$(netsim)/scan/stitched.inputs: netsim-force
	@mkdir -p $(@D)
	@echo '$(NETSIM_SCAN_DEF)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(netsim)/scan/stitched.v: $(NETSIM_SCAN_DEF) $(sram_lef) $(netsim)/scan/stitched.inputs
	printf '%s\n' \
	    'read_lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef' \
	    'read_lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef' \
	    'read_lef $(sram_lef)' \
	    'read_def $(NETSIM_SCAN_DEF)' \
	    'write_verilog $@.part' > $(@D)/write_verilog.tcl
	openroad -no_init -exit $(@D)/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 \
	    || { tail -20 $(@D)/write_verilog.log; exit 1; }
	mv $@.part $@

# arguments: netlist, folder
define netsim_chains
	mkdir -p $2
	python3 scripts/scan_shift.py $1 $2/chains.f --order $2/order.txt
endef

# arguments: netlist, chain plusargs, log
define netsim_scan
	{ start=$$(date +%s); \
	$(poppy_sim) --top pxe_scan_shift_tb -f tests/scan_shift.f $1 -f $2 > $3 2>&1; \
	status=$$?; \
	grep -h -e '^chain ' -e '^SCAN' $3; \
	echo "$3: exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $3; }
endef

netsim-scan: $(NETSIM_SCAN_NETLIST)
	$(call netsim_chains,$(NETSIM_SCAN_NETLIST),$(netsim)/scan)
	$(call netsim_scan,$(NETSIM_SCAN_NETLIST),$(netsim)/scan/chains.f,$(netsim)/scan/shift.log)

# a flop whose scan enable is tied low passes the chain trace but breaks the shift,
# and a flop cut from its predecessor breaks the trace
netsim-scan-fault: $(NETSIM_SCAN_NETLIST)
	rm -rf $(netsim)/scan/fault
	$(call netsim_chains,$(NETSIM_SCAN_NETLIST),$(netsim)/scan/fault)
	python3 tests/cases/scan_fault/plant.py --fault enable $(NETSIM_SCAN_NETLIST) $(netsim)/scan/fault/order.txt \
	    $(netsim)/scan/fault/enable.v
	python3 scripts/scan_shift.py $(netsim)/scan/fault/enable.v $(netsim)/scan/fault/enable.f
	! $(call netsim_scan,$(netsim)/scan/fault/enable.v,$(netsim)/scan/fault/enable.f,$(netsim)/scan/fault/enable.log)
	grep -q '^SCAN FAIL chain 3: ' $(netsim)/scan/fault/enable.log
	python3 tests/cases/scan_fault/plant.py --fault cut $(NETSIM_SCAN_NETLIST) $(netsim)/scan/fault/order.txt \
	    $(netsim)/scan/fault/cut.v
	! python3 scripts/scan_shift.py $(netsim)/scan/fault/cut.v $(netsim)/scan/fault/cut.f \
	    2> $(netsim)/scan/fault/cut.log
	cat $(netsim)/scan/fault/cut.log
	grep -q 'chain 5 is broken after 100 flops' $(netsim)/scan/fault/cut.log
	@echo "scan fault case: caught"

netsim: netsim-traces netsim-traces-fault netsim-xcheck netsim-xcheck-fault netsim-scan netsim-scan-fault netsim-hold-fault
