# Tool commands

SYNTHESIS ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck
export SIMULATOR EQUIVALENCE

# Synthesis
# Runs tools/synth.tcl from the project root; the run record makes the exit code tell a failed run.
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/run.json
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) LANES=$(LANES) \
	  $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Layout stage
# $(1) is the script in flow/, $(2) the stage's output name and $(3) the database it starts from.
define run_stage
	mkdir -p $(FLOW_DIR)/reports
	NETLIST=$(NETLIST) SDC=$(FLOW_SDC) IN_DB=$(3) \
	  OUT_DB=$(FLOW_DIR)/$(2).odb OUT_DEF=$(FLOW_DIR)/$(2).def \
	  REPORTS=$(FLOW_DIR)/reports THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/$(2).log flow/$(1).tcl
endef
