RAM_CLOCK_GATE_DIR ?= build/ram_clock_gate
RAM_CLOCK_GATE_SEED ?= 1

ram_clock_gate_sim = poppy sim --seed $(RAM_CLOCK_GATE_SEED) --threads 1 --timescale 1ns/1ps

# each kit's SRAM wrapper with its clocks gated against the same wrapper on clk alone, from
# one random access sequence: equal read data, held data after idle cycles, and gated macro
# clock pins that run only in selected cycles and in test mode
# arguments: file list, bench top, log, prefix of the bench's lines, its verdict
define ram_clock_gate_run
	{ mkdir -p $(dir $3); \
	start=$$(date +%s%N); \
	$(ram_clock_gate_sim) --top $2 -f $1 > $3 2>&1; \
	status=$$?; \
	grep -h '^$4: \|^$5' $3; \
	echo "$3: seed $(RAM_CLOCK_GATE_SEED), exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	test $$status -eq 0 && grep -q '^$5 PASS$$' $3; }
endef

.PHONY: ram-clock-gate ram-clock-gate-fault

# both kits run, and either failing fails the target
ram-clock-gate:
	failed=0; \
	$(call ram_clock_gate_run,tests/ram_clock_gate.f,pxe_ram_clock_gate_tb,$(RAM_CLOCK_GATE_DIR)/rtl_seed$(RAM_CLOCK_GATE_SEED).log,ram clock gate,RAM CLOCK GATE) \
	  || failed=1; \
	$(call ram_clock_gate_run,tests/ram_clock_gate_ihp.f,pxe_ram_clock_gate_ihp_tb,$(RAM_CLOCK_GATE_DIR)/ihp_seed$(RAM_CLOCK_GATE_SEED).log,ihp ram clock gate,IHP RAM CLOCK GATE) \
	  || failed=1; \
	exit $$failed

# sky130: a wrapper whose gates take the select registered once, so each gate opens a cycle
# late, and the test must fail on the gated clock pins and on the read data
# IHP: a wrapper whose gate takes port A's select alone, and the test must fail on the clock
# pin in a cycle with port B alone selected and then on port B's read data
ram-clock-gate-fault:
	rm -rf $(RAM_CLOCK_GATE_DIR)/fault
	folder=$(RAM_CLOCK_GATE_DIR)/fault/late; \
	tests/cases/ram_clock_gate_late/plant.sh $$folder || exit 1; \
	sed -e 's|^rtl/sky130/|'$$folder'/|' tests/ram_clock_gate.f > $$folder/run.f; \
	grep -q "^$$folder/pxe_ram_512x64.sv$$" $$folder/run.f || { echo "ram clock gate fault case: the file list names no wrapper"; exit 1; }; \
	if $(call ram_clock_gate_run,$$folder/run.f,pxe_ram_clock_gate_tb,$$folder/run.log,ram clock gate,RAM CLOCK GATE); then \
	  echo "ram clock gate fault case late: not caught"; exit 1; fi; \
	clock='^RAM CLOCK GATE FAIL cycle [0-9]* port A: expected 1 rising edge of u_macro_lo.clk0, seen 0 (port selected)'; \
	data='^ram clock gate: [0-9]* read data failures, first: cycle [0-9]* port [AB]: expected 0x[0-9a-f]*, seen [^ ]* (gated wrapper, after a read)'; \
	grep -q "$$clock" $$folder/run.log && grep -q "$$data" $$folder/run.log \
	  || { echo "ram clock gate fault case late: failed for another reason"; tail -n 5 $$folder/run.log; exit 1; }
	@echo "ram clock gate fault case late: caught"
	folder=$(RAM_CLOCK_GATE_DIR)/fault/port_a; \
	tests/cases/ram_clock_gate_port_a/plant.sh $$folder || exit 1; \
	sed -e 's|^rtl/ihp/pxe_ram_512x64\.sv$$|'$$folder'/pxe_ram_512x64.sv|' tests/ram_clock_gate_ihp.f > $$folder/run.f; \
	grep -q "^$$folder/pxe_ram_512x64.sv$$" $$folder/run.f || { echo "ihp ram clock gate fault case: the file list names no wrapper"; exit 1; }; \
	if $(call ram_clock_gate_run,$$folder/run.f,pxe_ram_clock_gate_ihp_tb,$$folder/run.log,ihp ram clock gate,IHP RAM CLOCK GATE); then \
	  echo "ram clock gate fault case port_a: not caught"; exit 1; fi; \
	clock='^IHP RAM CLOCK GATE FAIL cycle \([0-9]*\): expected 1 rising edge of u_macro.A_CLK, seen 0 (port B selected) '; \
	data='^ihp ram clock gate: [0-9]* read data failures, first: cycle \([0-9]*\) port B: expected 0x[0-9a-f]*, seen [^ ]* (gated wrapper, after a read)$$'; \
	clock_cycle=$$(sed -n "s/$$clock.*/\1/p" $$folder/run.log); \
	data_cycle=$$(sed -n "s/$$data/\1/p" $$folder/run.log); \
	clock_failures=$$(sed -n 's/^ihp ram clock gate: \([0-9]*\) clock pin failures, .*/\1/p' $$folder/run.log); \
	b_alone=$$(sed -n 's/^ihp ram clock gate: .*, \([0-9]*\) with port B alone selected$$/\1/p' $$folder/run.log); \
	grep -q '^ihp ram clock gate: 0 sequence failures, first: none$$' $$folder/run.log \
	  && [ -n "$$clock_cycle" ] && [ -n "$$data_cycle" ] && [ "$$data_cycle" -gt "$$clock_cycle" ] \
	  && [ -n "$$b_alone" ] && [ "$$b_alone" -gt 0 ] && [ "$$clock_failures" = "$$b_alone" ] \
	  || { echo "ram clock gate fault case port_a: failed for another reason"; tail -n 5 $$folder/run.log; exit 1; }; \
	echo "ram clock gate fault case port_a: clock stopped first in cycle $$clock_cycle and in all $$b_alone cycles with port B alone selected, port B read data wrong first in cycle $$data_cycle"
	@echo "ram clock gate fault cases: caught"
