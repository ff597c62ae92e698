# traffic and clock gate openings of the workload on the routed netlist, over the whole run and
# inside the stream window of the sign-off power run, whose workload log gives the window
POWER_WINDOW_DIR ?= build/power_window
POWER_WINDOW_NETLIST ?= $(PNR_RESULTS)/final.v
POWER_WINDOW_RUN_LOG ?= build/signoff/pxe/activity/run.log

.PHONY: power-window
power-window: $(POWER_WINDOW_NETLIST)
	mkdir -p $(POWER_WINDOW_DIR)
	@from=$$(sed -n 's/^FIGURE stream_start_ns //p' $(POWER_WINDOW_RUN_LOG)); \
	to=$$(sed -n 's/^FIGURE stream_end_ns //p' $(POWER_WINDOW_RUN_LOG)); \
	test -n "$$from" -a -n "$$to" || { echo "$(POWER_WINDOW_RUN_LOG): no stream window"; exit 1; }; \
	start=$$(date +%s); \
	$(poppy_sim) --top pxe_tb --top pxe_window_probe $(NETSIM_BENCH) $(POWER_WINDOW_NETLIST) $(sky130_models) \
	  tests/power_window_probe.sv +test=workload +seed=$(NETSIM_SEED) +period_ns=$(NETSIM_PERIOD_NS) \
	  +window_from_ns=$$from +window_to_ns=$$to > $(POWER_WINDOW_DIR)/probe.log 2>&1; \
	status=$$?; \
	echo "$(POWER_WINDOW_DIR)/probe.log: window $$from to $$to ns, exit $$status, $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(POWER_WINDOW_DIR)/probe.log
