RULE_READ_DIR ?= build/rule_read

rule_read_sim = poppy sim --seed 1 --timescale 1ns/1ps --top pxe_rule_read_cycle_tb

# the register unit with the matchers: every rule, staging and other access answered at the
# same edge after its request
# arguments: file list, log
define rule_read_run
	{ mkdir -p $(dir $2); \
	$(rule_read_sim) -f $1 > $2 2>&1; \
	status=$$?; \
	grep -h '^RULE READ' $2; \
	echo "$2: exit $$status"; \
	test $$status -eq 0 && grep -q '^RULE READ PASS' $2; }
endef

.PHONY: rule-read-cycle rule-read-cycle-fault

rule-read-cycle:
	$(call rule_read_run,tests/rule_read_cycle.f,$(RULE_READ_DIR)/rtl.log)

# a rule read one cycle longer, and a rule word one cycle late: the check must fail on both,
# each for its own reason
rule-read-cycle-fault:
	rm -rf $(RULE_READ_DIR)/fault
	for fault in stall late; do \
	  folder=$(RULE_READ_DIR)/fault/$$fault; \
	  tests/cases/rule_read_delay/plant.sh $$fault $$folder || exit 1; \
	  sed -e 's|^rtl/\(sky130/\)\{0,1\}|'$$folder'/|' tests/rule_read_cycle.f > $$folder/run.f; \
	  if $(call rule_read_run,$$folder/run.f,$$folder/run.log); then \
	    echo "rule read fault case $$fault: not caught"; exit 1; fi; \
	  case $$fault in \
	    stall) reason='rule read at 0x[0-9a-f]*: acknowledged at edge 8 after the request, expected 7' ;; \
	    late) reason='rule read at 0x[0-9a-f]*: read 0x[0-9a-f]* at the acknowledge edge, expected' ;; \
	  esac; \
	  grep -q '^RULE READ FAIL' $$folder/run.log && grep -m1 "$$reason" $$folder/run.log \
	    || { echo "rule read fault case $$fault: failed for another reason"; tail -n 5 $$folder/run.log; exit 1; }; \
	done
	@echo "rule read fault cases: caught"
