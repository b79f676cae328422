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

# Synthesis of a patched copy
# $(1) is the copy's root, which holds rtl/ and constraints/, and $(2) the output folder; the
# inner stages that guide the equivalence check go into $(2)/stages. $(3) adds variables to the
# environment, such as SYNTH_SDC for a speed grade's constraints.
define run_synthesis_in
	rm -rf $(2)
	mkdir -p $(2)
	cd $(1) && SYNTH_DIR=$(abspath $(2)) SYNTH_STAGES=$(abspath $(2))/stages THREADS=$(THREADS) LANES=$(LANES) $(3) \
	  $(SYNTHESIS) --run-record $(abspath $(2))/run.json $(abspath tools/synth.tcl) 2>&1 | tee $(abspath $(2))/synth.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Layout stage
# $(1) is the script in flow/, $(2) the stage's output name and $(3) the database it starts from.
define run_stage
	$(call run_stage_in,$(FLOW_DIR),$(1),$(2),$(3))
endef

# Layout stage in a folder of its own
# $(1) is the folder, then as run_stage; $(5) adds variables to the environment.
define run_stage_in
	mkdir -p $(1)/reports
	NETLIST=$(NETLIST) SDC=$(FLOW_SDC) IN_DB=$(4) \
	  OUT_DB=$(1)/$(3).odb OUT_DEF=$(1)/$(3).def \
	  REPORTS=$(1)/reports THREADS=$(THREADS) ROUTER_HOOKS=tools/router_hooks.tcl $(5) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(1)/$(3).log flow/$(2).tcl
endef

# GDS merge
# KLayout streams the final DEF with the kit's cell layouts into one GDS.
# $(1) is the layout's folder, the release's by default.
define run_gds_merge
	klayout -zz -r flow/merge_gds.py -rd def=$(or $(1),$(FLOW_DIR))/final.def -rd gds=$(or $(1),$(FLOW_DIR))/final.gds \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 2>&1 | tee $(or $(1),$(FLOW_DIR))/final_gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

# Routed timing
# $(1) is the mode and $(2) its SDC; the stage reads the final database and the extracted parasitics.
define run_timing
	MODE=$(1) SDC=$(2) IN_DB=$(LAYOUT_DIR)/final.odb REPORTS=$(LAYOUT_DIR)/reports THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/timing_$(1).log flow/timing.tcl
endef
