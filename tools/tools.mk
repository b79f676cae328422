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
	  REPORTS=$(FLOW_DIR)/reports THREADS=$(THREADS) ROUTER_HOOKS=tools/router_hooks.tcl \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/$(2).log flow/$(1).tcl
endef

# GDS merge
# KLayout streams the final DEF with the kit's cell layouts into one GDS.
define run_gds_merge
	klayout -zz -r flow/merge_gds.py -rd def=$(FLOW_DIR)/final.def -rd gds=$(FLOW_DIR)/final.gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(FLOW_DIR)/final_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Routed timing
# $(1) is the mode and $(2) its SDC; the stage reads the final database and the extracted parasitics.
define run_timing
	MODE=$(1) SDC=$(2) IN_DB=$(FLOW_DIR)/final.odb REPORTS=$(FLOW_DIR)/reports THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/timing_$(1).log flow/timing.tcl
endef
