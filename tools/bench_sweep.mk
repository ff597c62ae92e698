SWEEP_DIR ?= build/bench_sweep
# the core periods of run record "Bench across clock ratios"; the bench keeps the ring at 40 ns
SWEEP_PERIODS ?= 9.9 10 10.05 11 12.4 12.5 13.3
SWEEP_BENCH ?= tb/bench.f
SWEEP_THREADS ?= 4
SWEEP_JOBS ?= 2

sweep_sim = poppy sim --seed 1 --threads $(SWEEP_THREADS) --timescale 1ns/1ps --top pxe_tb -f $(SWEEP_BENCH)

# one run from a line of the job list: the period, then the run's plusargs as the design file gives them.
# A run passes on exit code 0 with BENCH PASS and no BENCH FAIL in its log.
sweep_run = period=$$1; shift; \
  name=$$(echo "$$*" | tr -d + | tr " " ,); \
  log=$(SWEEP_DIR)/$$period/$$name.log; \
  mkdir -p $(SWEEP_DIR)/$$period; \
  $(sweep_sim) "$$@" +period_ns=$$period > $$log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
    echo "pass $$period ns $$name"; \
  else \
    echo "FAIL $$period ns $$name, exit $$status: $$(grep -h -m1 "^BENCH FAIL" $$log)"; \
  fi

.PHONY: bench-sweep

# every run of the bench at every period, two at a time, with the workload's guard figures at each
bench-sweep:
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SWEEP_DIR)/runs.txt
	@test -s $(SWEEP_DIR)/runs.txt || { echo "bench sweep: the design file lists no run"; exit 1; }
	for period in $(SWEEP_PERIODS); do sed "s/^/$$period /" $(SWEEP_DIR)/runs.txt; done > $(SWEEP_DIR)/jobs.txt
	@start=$$(date +%s); \
	xargs -P $(SWEEP_JOBS) -L 1 sh -c '$(sweep_run)' sweep < $(SWEEP_DIR)/jobs.txt | tee $(SWEEP_DIR)/results.txt; \
	for period in $(SWEEP_PERIODS); do \
	  echo "workload at $$period ns:"; \
	  grep -h "^workload stream: \|^crc error: \|^readback while streaming: " $(SWEEP_DIR)/$$period/test=workload.log | sed "s/^/  /"; \
	done; \
	runs=$$(wc -l < $(SWEEP_DIR)/jobs.txt); \
	passed=$$(grep -c "^pass " $(SWEEP_DIR)/results.txt); \
	echo "bench sweep: $$passed of $$runs runs passed at $(words $(SWEEP_PERIODS)) periods in $$(( $$(date +%s) - start )) s"; \
	test "$$passed" -eq "$$runs"
