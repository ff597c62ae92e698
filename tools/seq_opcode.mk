SEQ_OPCODE_DIR ?= build/seq_opcode

seq_opcode_sim = poppy sim --seed 1 --timescale 1ns/1ps --top pxe_seq_opcode_tb

# the sequencer alone on a model of its script memory: every unknown opcode stops it with the
# error bit set, every known one runs with the error bit low, and the next start clears it
# arguments: file list, log
define seq_opcode_run
	{ mkdir -p $(dir $2); \
	$(seq_opcode_sim) -f $1 > $2 2>&1; \
	status=$$?; \
	grep -h '^seq opcode: \|^SEQ OPCODE' $2; \
	echo "$2: exit $$status"; \
	test $$status -eq 0 && grep -q '^SEQ OPCODE PASS$$' $2; }
endef

.PHONY: seq-opcode seq-opcode-fault

seq-opcode:
	$(call seq_opcode_run,tests/seq_opcode.f,$(SEQ_OPCODE_DIR)/rtl.log)

# control mutant 104 planted: the error logic takes the inverted match of the opcode case. The
# test must fail on the unknown opcodes, which then stop with the error bit low, and on the
# known ones, which set it
seq-opcode-fault:
	rm -rf $(SEQ_OPCODE_DIR)/fault
	folder=$(SEQ_OPCODE_DIR)/fault/mutant104; \
	tests/cases/seq_opcode_mutant/plant.sh $$folder || exit 1; \
	sed -e 's|^rtl/pxe_seq.sv$$|'$$folder'/pxe_seq.sv|' tests/seq_opcode.f > $$folder/run.f; \
	grep -q "^$$folder/pxe_seq.sv$$" $$folder/run.f || { echo "seq opcode fault case: the file list names no sequencer"; exit 1; }; \
	if $(call seq_opcode_run,$$folder/run.f,$$folder/run.log); then \
	  echo "seq opcode fault case mutant104: not caught"; exit 1; fi; \
	unknown='^seq opcode: [0-9]* failures on unknown opcodes, first: opcode 5: in stopped cycle 1 at opcode 5 at 0x[0-9a-f]*, running 0, error bit 0 and'; \
	known='^seq opcode: [0-9]* failures on known opcodes, first: known opcodes: error bit 1 while running opcode [0-4] at'; \
	grep -q '^SEQ OPCODE FAIL ' $$folder/run.log && grep -q "$$unknown" $$folder/run.log && grep -q "$$known" $$folder/run.log \
	  || { echo "seq opcode fault case mutant104: failed for another reason"; tail -n 5 $$folder/run.log; exit 1; }
	@echo "seq opcode fault case: caught"
