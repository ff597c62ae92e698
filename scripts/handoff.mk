HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_IHP_NETLIST ?= build/synth_ihp/pxe.v
HANDOFF_GDS ?= $(PNR_RESULTS)/final.gds
HANDOFF_GDS_TARGET ?= gds
HANDOFF_IHP_TARGET ?= synth-ihp
# the RTL that the hand-off netlist is proved against, when not the released one
HANDOFF_RTL ?=

handoff_libs := $(foreach corner,$(views_corners),$(HANDOFF_DIR)/$(PNR_DESIGN)_$(corner).lib)
handoff_spefs := $(foreach corner,$(views_corners),$(HANDOFF_DIR)/$(PNR_DESIGN)_$(corner).spef)
handoff_sdcs := $(HANDOFF_DIR)/$(PNR_DESIGN)_func.sdc $(HANDOFF_DIR)/$(PNR_DESIGN)_shift.sdc
handoff_files := $(HANDOFF_DIR)/$(PNR_DESIGN).gds $(HANDOFF_DIR)/$(PNR_DESIGN).lef $(HANDOFF_DIR)/$(PNR_DESIGN).v \
  $(handoff_libs) $(handoff_spefs) $(handoff_sdcs) $(HANDOFF_DIR)/$(PNR_DESIGN)_ihp.v \
  $(HANDOFF_DIR)/$(PNR_DESIGN)_traces.txt

# the commit of the checkout, marked when files differ from it
handoff_commit = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo ' with local changes')

# a copy with one comment line in front that names what made the file and the commit
# arguments: source, make target, comment start, comment end
define handoff_copy
	@mkdir -p $(@D)
	{ echo "$3 made by make $2 ($1), handed off by make handoff at commit $(handoff_commit)$(if $4, $4)"; \
	  cat $1; } > $@.part
	mv $@.part $@
endef

.PHONY: handoff handoff-check handoff-check-fault handoff-clean

$(HANDOFF_DIR)/$(PNR_DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(HANDOFF_DIR)/$(PNR_DESIGN).lef: $(VIEWS_DIR)/$(PNR_DESIGN).lef
	$(call handoff_copy,$<,views,#)

$(HANDOFF_DIR)/$(PNR_DESIGN).v: $(VIEWS_DIR)/$(PNR_DESIGN).v
	$(call handoff_copy,$<,views,//)

$(HANDOFF_DIR)/$(PNR_DESIGN)_ihp.v: $(HANDOFF_IHP_NETLIST)
	$(call handoff_copy,$<,$(HANDOFF_IHP_TARGET),//)

$(HANDOFF_DIR)/$(PNR_DESIGN)_%.lib: $(VIEWS_DIR)/$(PNR_DESIGN)_%.lib
	$(call handoff_copy,$<,views,/*,*/)

$(HANDOFF_DIR)/$(PNR_DESIGN)_%.spef: $(VIEWS_DIR)/$(PNR_DESIGN)_%.spef
	$(call handoff_copy,$<,views,//)

$(HANDOFF_DIR)/$(PNR_DESIGN)_%.sdc: $(VIEWS_DIR)/$(PNR_DESIGN)_%.sdc
	$(call handoff_copy,$<,views,#)

# the workload on the two netlists as handed off, copied first so that the inner make
# finds no rule for them and leaves the layout alone
$(HANDOFF_DIR)/$(PNR_DESIGN)_traces.txt: $(HANDOFF_DIR)/$(PNR_DESIGN)_ihp.v $(HANDOFF_DIR)/$(PNR_DESIGN).v \
  scripts/compare_traces.py tb/bench.f $(wildcard tb/*.sv)
	rm -rf $(HANDOFF_WORK)/netsim
	mkdir -p $(HANDOFF_WORK)/netsim
	cp $(HANDOFF_DIR)/$(PNR_DESIGN)_ihp.v $(HANDOFF_DIR)/$(PNR_DESIGN).v $(HANDOFF_WORK)/netsim/
	$(MAKE) netsim-traces NETSIM_DIR=$(HANDOFF_WORK)/netsim \
	  NETSIM_IHP_NETLIST=$(HANDOFF_WORK)/netsim/$(PNR_DESIGN)_ihp.v NETSIM_SKY130_NETLIST=$(HANDOFF_WORK)/netsim/$(PNR_DESIGN).v
	{ echo "# made by make netsim-traces, handed off by make handoff at commit $(handoff_commit)"; \
	  echo "reference $(PNR_DESIGN)_ihp.v, sha256 $$(sha256sum < $(HANDOFF_DIR)/$(PNR_DESIGN)_ihp.v | cut -c1-64)"; \
	  echo "candidate $(PNR_DESIGN).v, sha256 $$(sha256sum < $(HANDOFF_DIR)/$(PNR_DESIGN).v | cut -c1-64)"; \
	  cat $(HANDOFF_WORK)/netsim/traces/comparison.txt; } > $@.part
	mv $@.part $@

# checksum and maker of each file, since the GDS has no place for a comment
$(HANDOFF_DIR)/MANIFEST: $(handoff_files)
	{ echo "# made by make handoff at commit $(handoff_commit)"; \
	  for file in $(notdir $^); do \
	    case $$file in \
	      *.gds) maker="make $(HANDOFF_GDS_TARGET) ($(HANDOFF_GDS))" ;; \
	      *_ihp.v) maker="make $(HANDOFF_IHP_TARGET) ($(HANDOFF_IHP_NETLIST))" ;; \
	      *_traces.txt) maker="make netsim-traces" ;; \
	      *) maker="make views ($(VIEWS_DIR)/$$file)" ;; \
	    esac; \
	    echo "$$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64)  $$file  $$maker"; \
	  done; } > $@.part
	mv $@.part $@
	cat $@

handoff: $(HANDOFF_DIR)/MANIFEST

handoff_check_env = VIEWS_DIR=$(HANDOFF_DIR) VIEWS_ROUTED=$(VIEWS_ROUTED) ARC_PORT='$(VIEWS_ARC_PORT)' STA=$(STA) \
  ARC_SRAM_LIB=$(PNR_SRAM_LIB)

# each view read alone: the manifest, the abstract against the GDS, each model against the
# flat block, the parasitics against the netlist, the flat constraints against the project's,
# and the netlist against the RTL
handoff-check: $(HANDOFF_DIR)/MANIFEST handoff-equivalence
	@for file in $(notdir $(handoff_files)); do \
	  grep -q "^[0-9a-f]\{64\}  $$file  " $(HANDOFF_DIR)/MANIFEST || { echo "MANIFEST lacks $$file"; exit 1; }; \
	done
	@grep -v '^#' $(HANDOFF_DIR)/MANIFEST | while read -r sum file maker; do \
	  test "$$(sha256sum < $(HANDOFF_DIR)/$$file | cut -c1-64)" = "$$sum" || { echo "$$file differs from MANIFEST"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/check_abstract.py $(HANDOFF_DIR)/$(PNR_DESIGN).lef $(HANDOFF_DIR)/$(PNR_DESIGN).gds
	$(handoff_check_env) CHECK_WORK=$(HANDOFF_WORK)/check VIEWS_CORNERS="$(views_corner_list)" SDC_MODES="func shift" \
	  $(TCLSH) scripts/check_views.tcl
	grep -q '^traces equal: ' $(HANDOFF_DIR)/$(PNR_DESIGN)_traces.txt

# a moved pin in the abstract, a net missing from the slow parasitics and a wrong budget in
# the functional constraints must each fail
handoff-check-fault: $(HANDOFF_DIR)/MANIFEST
	$(handoff_check_env) VIEWS_CORNERS="$(wordlist 1,3,$(views_corner_list))" SDC_CORNERS="$(views_corner_list)" \
	  PYTHON_EXE=$(PYTHON_EXE) TCLSH=$(TCLSH) \
	  ./tests/cases/view_fault/run.sh $(HANDOFF_DIR) $(HANDOFF_WORK)/fault

handoff-clean:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
