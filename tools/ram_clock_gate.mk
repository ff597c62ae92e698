RAM_CLOCK_GATE_DIR ?= build/ram_clock_gate
RAM_CLOCK_GATE_SEED ?= 1

ram_clock_gate_sim = poppy sim --seed $(RAM_CLOCK_GATE_SEED) --timescale 1ns/1ps --top pxe_ram_clock_gate_tb

# the sky130 SRAM wrapper with its port clocks gated against the same wrapper on clk alone,
# from one random access sequence: equal read data, held data after idle cycles, and gated
# macro clock pins that run only in selected cycles and in test mode
# arguments: file list, log
define ram_clock_gate_run
	{ mkdir -p $(dir $2); \
	$(ram_clock_gate_sim) -f $1 > $2 2>&1; \
	status=$$?; \
	grep -h '^ram clock gate: \|^RAM CLOCK GATE' $2; \
	echo "$2: seed $(RAM_CLOCK_GATE_SEED), exit $$status"; \
	test $$status -eq 0 && grep -q '^RAM CLOCK GATE PASS$$' $2; }
endef

.PHONY: ram-clock-gate ram-clock-gate-fault

ram-clock-gate:
	$(call ram_clock_gate_run,tests/ram_clock_gate.f,$(RAM_CLOCK_GATE_DIR)/rtl_seed$(RAM_CLOCK_GATE_SEED).log)

# a wrapper whose gates take the select registered once, so each gate opens a cycle late: the
# test must fail on the gated clock pins and on the read data
ram-clock-gate-fault:
	rm -rf $(RAM_CLOCK_GATE_DIR)/fault
	folder=$(RAM_CLOCK_GATE_DIR)/fault/late; \
	tests/cases/ram_clock_gate_late/plant.sh $$folder || exit 1; \
	sed -e 's|^rtl/sky130/|'$$folder'/|' tests/ram_clock_gate.f > $$folder/run.f; \
	grep -q "^$$folder/pxe_ram_512x64.sv$$" $$folder/run.f || { echo "ram clock gate fault case: the file list names no wrapper"; exit 1; }; \
	if $(call ram_clock_gate_run,$$folder/run.f,$$folder/run.log); then \
	  echo "ram clock gate fault case late: not caught"; exit 1; fi; \
	clock='^RAM CLOCK GATE FAIL cycle [0-9]* port A: expected 1 rising edge of u_macro_lo.clk0, seen 0 (port selected)'; \
	data='^ram clock gate: [0-9]* read data failures, first: cycle [0-9]* port [AB]: expected 0x[0-9a-f]*, seen [^ ]* (gated wrapper, after a read)'; \
	grep -q "$$clock" $$folder/run.log && grep -q "$$data" $$folder/run.log \
	  || { echo "ram clock gate fault case late: failed for another reason"; tail -n 5 $$folder/run.log; exit 1; }
	@echo "ram clock gate fault case: caught"
