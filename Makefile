# hogfish_cmr build

SHELL := /bin/bash
THREADS ?= 8
LANES ?= 10
PYTHON ?= python3
SIGNOFF ?= signoff

RTL := $(shell grep -v '^//' rtl/files.f)
comma := ,

# Sources: the RTL and bench with the release 1.1 and revision 2 patches
# applied to a copy. Every patch must apply exactly.
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_STAMP := $(ECO2_SRC)/.patched
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/tb.patch

# The slot that both grades take: outline and pins
SLOT_DEF := flow/slot.def

KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_128x64.lef)

# Release under build and check: 1.4, the 1.41 GHz grade, or 2.1, the 1.5 GHz grade
RELEASE ?= 1.4
ifeq ($(RELEASE),1.4)
GRADE_DIR := build/g1410
GRADE_SDC := constraints/func.sdc
GRADE_CONFIG := signoff/hogfish_cmr_1410.toml
LAYOUT_NAME := hogfish_cmr_1410
CLOCK_PERIOD_NS := 0.709
POWER_DESIGN := g1410/design.json
POWER_CONFIG := signoff/workload_power.toml
POWER_SOURCES := signoff/hogfish_cmr_1410.power.toml
HANDOFF_DIR ?= build/handoff_1410
SPARE_DROP_CLUSTER := 0
else ifeq ($(RELEASE),2.1)
GRADE_DIR := build/g1500
GRADE_SDC := constraints/g1500/func.sdc
GRADE_CONFIG := signoff/hogfish_cmr_1500.toml
LAYOUT_NAME := hogfish_cmr_1500
CLOCK_PERIOD_NS := 0.666
POWER_DESIGN := g1500/design.json
POWER_CONFIG := signoff/workload_power_1500.toml
POWER_SOURCES := signoff/hogfish_cmr_1500.power.toml
HANDOFF_DIR ?= build/handoff_1500
SPARE_DROP_CLUSTER := 0
else
$(error RELEASE is 1.4 or 2.1)
endif

GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/hogfish_cmr.v
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SPARE_DIR := $(GRADE_DIR)/spare
GRADE_SPARE_PLAN := $(GRADE_DIR)/spare_plan.tsv
GRADE_VARS = NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) PINS_DEF=$(SLOT_DEF) CAPTURE_LOSS_PS=0.5 \
  SETUP_MARGIN_ECO=14
GRADE_FLOW_LOGS = $(addprefix $(GRADE_FLOW_DIR)/,1_floorplan.log 2_place.log 3_scan.log 4_cts.log 5_1_groute.log \
  5_route.log 5_2_eco.log 5_3_enable.log final.log)
GRADE_STAGE_LOGS = $(GRADE_FLOW_LOGS) $(addprefix $(GRADE_SPARE_DIR)/,spare_2_route.log final.log)

# The stage rules take the release's netlist and constraints
NETLIST := $(GRADE_NETLIST)
FLOW_SDC := $(GRADE_SDC)
FLOW_DIR := $(GRADE_FLOW_DIR)
LATE_SCRIPTS := flow/scan.tcl flow/corners.tcl flow/cts.tcl flow/global_route.tcl flow/route.tcl flow/route_summary.tcl \
  flow/eco.tcl flow/finish.tcl flow/timing.tcl
FLOW_SCRIPTS = $(filter-out $(LATE_SCRIPTS) flow/handoff%.tcl flow/eco1%.tcl flow/spare%.tcl flow/metal%.tcl flow/grade%.tcl,\
  $(wildcard flow/*.tcl)) $(FLOW_SDC)

# Layout under check and its checks
LAYOUT_DIR := $(GRADE_SPARE_DIR)
LAYOUT_CONFIG := $(GRADE_CONFIG)
SOURCE_ROOT := $(ECO2_SRC)
SOURCE_STAMP := $(ECO2_STAMP)
LAYOUT_STAGE_LOGS = $(GRADE_STAGE_LOGS)
ROUTE_SUMMARY := $(GRADE_SPARE_DIR)/reports/spare_2_route_summary.txt
FLOORPLAN_DEF := $(GRADE_FLOW_DIR)/2_place.def
FLOORPLAN_ARGS := --pins $(SLOT_DEF)
CHECKS_DIR := $(GRADE_DIR)/checks
FUNC_SDC := $(GRADE_SDC)
SIGNOFF_OUT := build/signoff/$(LAYOUT_NAME)
CONFIGS := signoff/hogfish_cmr_1410.toml signoff/hogfish_cmr_1500.toml

include tools/tools.mk
include tools/clock.mk
include tools/equivalence.mk
include tools/verification.mk

.PHONY: all signoff signoff-release views eco2-src grade grade-synth grade-place grade-route timing check-scan \
  check-clock check-gating check-vt check-logs check-route check-floorplan check-spare check-spare-dropped ir-map \
  power-ratio early bench model test lock ci clean

all: grade

# Release 1.3 sources: the copy with the release 1.1 patches and the revision
# 2 patches on top
eco2-src: $(ECO2_STAMP)

$(ECO2_STAMP): $(RTL) rtl/files.f $(wildcard rtl/macros/*.v tb/* tools/*) constraints/func.sdc $(ECO_PATCHES) \
  $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb constraints tools $(ECO2_SRC)/
	for patch_file in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  echo "eco2-src: applying $$patch_file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) -i "$$(realpath $$patch_file)" > $(ECO2_SRC)/patch.log 2>&1; \
	  status=$$?; cat $(ECO2_SRC)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reject|ignoring' $(ECO2_SRC)/patch.log; then \
	    echo "eco2-src: FAIL: $$patch_file does not apply cleanly"; exit 1; fi; \
	done
	touch $@

# Digest of the copy's RTL, rewritten only when its content changes, so that
# a change to the bench alone does not synthesize again. Jobs that build both
# grades side by side make it first, since both would write it.
ECO2_RTL_DIGEST := $(ECO2_DIR)/rtl.sha256

$(ECO2_RTL_DIGEST): $(ECO2_STAMP)
	cd $(ECO2_SRC) && find rtl -type f | LC_ALL=C sort | xargs sha256sum > $(abspath $@).new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched copy against the release's constraints
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(ECO2_RTL_DIGEST) tools/synth.tcl $(GRADE_SDC)
	$(call run_synthesis_in,$(ECO2_SRC),$(GRADE_SYNTH_DIR),SYNTH_SDC=$(abspath $(GRADE_SDC)))
	$(PYTHON) scripts/cell_summary.py $(GRADE_NETLIST) --out $(GRADE_SYNTH_DIR)/cells.rpt

# Floorplan with the slot's pins, power grid and placement
$(GRADE_FLOW_DIR)/1_floorplan.def: $(GRADE_NETLIST) $(FLOW_SCRIPTS) flow/grade_pins.tcl $(SLOT_DEF)
	$(call run_stage_in,$(GRADE_FLOW_DIR),floorplan,1_floorplan,,$(GRADE_VARS))

grade-place: $(GRADE_FLOW_DIR)/2_place.def

$(GRADE_FLOW_DIR)/2_place.def: $(GRADE_FLOW_DIR)/1_floorplan.def $(FLOW_SCRIPTS) flow/grade_pins.tcl
	$(call run_stage_in,$(GRADE_FLOW_DIR),place,2_place,$(GRADE_FLOW_DIR)/1_floorplan.odb,$(GRADE_VARS))

# Scan stitching by location
$(GRADE_FLOW_DIR)/3_scan.def: $(GRADE_FLOW_DIR)/2_place.def flow/scan.tcl flow/settings.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),scan,3_scan,$(GRADE_FLOW_DIR)/2_place.odb,$(GRADE_VARS))

# Clock tree, setup and hold repair at both corners
$(GRADE_FLOW_DIR)/4_cts.def: $(GRADE_FLOW_DIR)/3_scan.def flow/cts.tcl flow/port_buffers.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),cts,4_cts,$(GRADE_FLOW_DIR)/3_scan.odb,$(GRADE_VARS))

# Global routing, with repair on its wires
$(GRADE_FLOW_DIR)/5_1_groute.def: $(GRADE_FLOW_DIR)/4_cts.def flow/global_route.tcl flow/corners.tcl \
  flow/settings.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),global_route,5_1_groute,$(GRADE_FLOW_DIR)/4_cts.odb,$(GRADE_VARS))

# Detailed routing, then the last repairs on the routed layout
grade-route: $(GRADE_FLOW_DIR)/5_2_eco.def

$(GRADE_FLOW_DIR)/5_route.def: $(GRADE_FLOW_DIR)/5_1_groute.def flow/route.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),route,5_route,$(GRADE_FLOW_DIR)/5_1_groute.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/5_2_eco.def: $(GRADE_FLOW_DIR)/5_route.def flow/eco.tcl flow/route_summary.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC) constraints/capture.sdc
	$(call run_stage_in,$(GRADE_FLOW_DIR),eco,5_2_eco,$(GRADE_FLOW_DIR)/5_route.odb,$(GRADE_VARS))

# The scan enable's slew, repaired with the enable free
$(GRADE_FLOW_DIR)/5_3_enable.def: $(GRADE_FLOW_DIR)/5_2_eco.def flow/grade_enable.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),grade_enable,5_3_enable,$(GRADE_FLOW_DIR)/5_2_eco.odb,$(GRADE_VARS))

# Fillers, extraction, netlist and GDS
$(GRADE_FLOW_DIR)/final.gds: $(GRADE_FLOW_DIR)/5_3_enable.def flow/finish.tcl flow/merge_gds.py flow/corners.tcl \
  flow/settings.tcl
	$(call run_stage_in,$(GRADE_FLOW_DIR),finish,final,$(GRADE_FLOW_DIR)/5_3_enable.odb,$(GRADE_VARS))
	$(call run_gds_merge,$(GRADE_FLOW_DIR))

# Spare clusters, planned on the filled layout and placed, tied, clocked and
# routed, then filled again
$(GRADE_SPARE_PLAN): $(GRADE_FLOW_DIR)/final.gds scripts/spare_plan.py flow/spare_mix.tsv flow/settings.tcl
	$(PYTHON) scripts/spare_plan.py $(GRADE_FLOW_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --settings flow/settings.tcl --mix flow/spare_mix.tsv --out $@

$(GRADE_SPARE_DIR)/spare_2_route.def: $(GRADE_SPARE_PLAN) $(GRADE_FLOW_DIR)/final.gds flow/spare.tcl \
  flow/route_summary.tcl flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_SPARE_DIR),spare,spare_2_route,$(GRADE_FLOW_DIR)/final.odb,\
	  $(GRADE_VARS) SPARE_PLAN=$(GRADE_SPARE_PLAN))
	cp $(GRADE_FLOW_DIR)/scan_chains.txt $(GRADE_SPARE_DIR)/scan_chains.txt

$(GRADE_SPARE_DIR)/final.gds: $(GRADE_SPARE_DIR)/spare_2_route.def flow/finish.tcl flow/merge_gds.py \
  flow/corners.tcl flow/settings.tcl flow/eco1_picture.py
	$(call run_stage_in,$(GRADE_SPARE_DIR),finish,final,$(GRADE_SPARE_DIR)/spare_2_route.odb,$(GRADE_VARS))
	$(call run_gds_merge,$(GRADE_SPARE_DIR))
	klayout -zz -r flow/eco1_picture.py -rd def=$(GRADE_SPARE_DIR)/final.def \
	  -rd cells=$(GRADE_SPARE_DIR)/reports/spare_cells.txt -rd png=$(GRADE_SPARE_DIR)/spare.png

# The layout and its routed timing in every mode
grade: $(GRADE_SPARE_DIR)/final.gds
	$(MAKE) --no-print-directory timing

# Routed timing with extracted parasitics, in each mode at both corners
timing: $(LAYOUT_DIR)/final.gds flow/timing.tcl
	$(call run_timing,func,$(FUNC_SDC))
	$(call run_timing,shift,constraints/shift.sdc)
	$(call run_timing,capture,constraints/capture.sdc)

# Scan shift through every chain of the routed netlist
check-scan: $(LAYOUT_DIR)/final.gds tools/simulate_netlist.sh
	$(PYTHON) flow/check_scan.py --netlist $(LAYOUT_DIR)/final.v --chains $(LAYOUT_DIR)/scan_chains.txt \
	  --work $(LAYOUT_DIR)/scan_check

# Lane clock gating: no gated edge at an unmapped, idle lane
check-gating: $(SOURCE_STAMP)
	$(SOURCE_ROOT)/tools/simulate_gating.sh

# Clock skew and insertion delay at every register and memory clock pin, in
# each mode with its own constraints
check-clock: $(LAYOUT_DIR)/final.gds flow/clock_report.tcl scripts/check_clock.py
	$(call run_clock_report,func,$(FUNC_SDC))
	$(call run_clock_report,shift,constraints/shift.sdc)
	$(call run_clock_report,capture,constraints/capture.sdc)
	$(PYTHON) scripts/check_clock.py $(LAYOUT_DIR)/reports/clock_func.rpt $(LAYOUT_DIR)/reports/clock_shift.rpt \
	  $(LAYOUT_DIR)/reports/clock_capture.rpt --sdc func=$(FUNC_SDC)

# Memory views for sign-off: the kit's Liberty without internal power
views: build/views/fakeregfile_128x64.lib

build/views/fakeregfile_128x64.lib: scripts/macro_views.py
	$(PYTHON) scripts/macro_views.py build/views

# Checks
early: $(FLOORPLAN_DEF)
	$(SIGNOFF) run $(LAYOUT_CONFIG) --early $(FLOORPLAN_DEF)

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_DEF) $(FLOORPLAN_ARGS)

lock:
	for config in $(CONFIGS); do $(SIGNOFF) validate $$config || exit 1; done
	$(SIGNOFF) run $(LAYOUT_CONFIG) --only lock,design --out build/signoff_lock

bench:
	tb/run_bench.sh

model:
	formal/run_models.sh

test: lock bench

# Continuous integration
# Unit tests and the sign-off command's source checks come first, on both
# grades, with coverage and mutants on the 1.41 GHz one. The two layouts are then built side by side with the thread count
# pinned, each from the patched copy, and each gets its stage logs, route
# checks, floorplan and pin check against the slot, scan check, early check
# on its placed DEF, spare check with its failure case, and proof.
CI_THREADS ?= 7
CI_RELEASES := 1.4 2.1
ci:
	$(PYTHON) -m pytest -q model tests tools --ignore=tests/test_eco_cones.py --ignore=tests/test_eco_copy_cones.py \
	  --ignore=tests/test_eco_netlist.py --ignore=tests/test_check_masks.py
	for config in $(CONFIGS); do $(SIGNOFF) validate $$config || exit 1; done
	$(MAKE) views $(ECO2_RTL_DIGEST)
	$(MAKE) check-gating
	for release in $(CI_RELEASES); do \
	  $(MAKE) --no-print-directory ci-source RELEASE=$$release || exit 1; done
	$(MAKE) --no-print-directory grade RELEASE=1.4 THREADS=$(CI_THREADS) > build/ci_layout_1.4.log 2>&1 & \
	  first=$$!; \
	  $(MAKE) --no-print-directory grade RELEASE=2.1 THREADS=$(CI_THREADS) > build/ci_layout_2.1.log 2>&1; \
	  second=$$?; wait $$first; first=$$?; \
	  tail -n 40 build/ci_layout_1.4.log build/ci_layout_2.1.log; \
	  [ $$first -eq 0 ] && [ $$second -eq 0 ]
	for release in $(CI_RELEASES); do \
	  $(MAKE) --no-print-directory ci-layout RELEASE=$$release || exit 1; done

.PHONY: ci-source ci-layout
ci-source:
	$(SIGNOFF) run $(LAYOUT_CONFIG) --only lock,design,bench$(if $(filter 1.4,$(RELEASE)),$(comma)coverage$(comma)mutants) \
	  --out build/signoff_ci_$(LAYOUT_NAME)

ci-layout:
	$(PYTHON) tools/check_logs.py $(GRADE_STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(GRADE_FLOW_DIR)/reports/5_3_enable_summary.txt --pending signoff/pending
	$(PYTHON) scripts/check_route.py $(GRADE_SPARE_DIR)/reports/spare_2_route_summary.txt --pending signoff/pending
	$(PYTHON) flow/check_floorplan.py $(GRADE_FLOW_DIR)/2_place.def --pins $(SLOT_DEF)
	$(MAKE) --no-print-directory check-scan
	$(SIGNOFF) run $(LAYOUT_CONFIG) --early $(GRADE_FLOW_DIR)/2_place.def
	$(MAKE) --no-print-directory check-spare check-spare-dropped
	$(MAKE) --no-print-directory equivalence-grade THREADS=$(CI_THREADS)

# Own static IR map at 1.25 times the virus power, by rail, from the sign-off
# command's last whole run
ir-map:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --out $(CHECKS_DIR)/ir_map --sources $(POWER_SOURCES)

# Standard-cell power of the virus run against the workload's, over their
# traffic windows, judged at TT and reported at FF
POWER_VARS = -D flow=$(LAYOUT_DIR) -D design=$(POWER_DESIGN) -D synth=$(GRADE_NETLIST)
power-ratio: views $(LAYOUT_DIR)/final.gds $(SOURCE_STAMP)
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(THREADS) $(POWER_VARS) -D run=test=virus \
	  --out $(CHECKS_DIR)/power_virus
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(THREADS) $(POWER_VARS) \
	  --out $(CHECKS_DIR)/power_workload
	$(PYTHON) scripts/power_ratio.py --virus $(CHECKS_DIR)/power_virus --workload $(CHECKS_DIR)/power_workload \
	  --config $(LAYOUT_CONFIG)
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(THREADS) $(POWER_VARS) -D run=test=virus \
	  -D corner=FF --out $(CHECKS_DIR)/power_virus_ff
	$(SIGNOFF) run $(POWER_CONFIG) --only power -j $(THREADS) $(POWER_VARS) -D corner=FF \
	  --out $(CHECKS_DIR)/power_workload_ff
	$(PYTHON) scripts/power_ratio.py --virus $(CHECKS_DIR)/power_virus_ff --workload $(CHECKS_DIR)/power_workload_ff \
	  --corner FF --figure-only --config $(LAYOUT_CONFIG)

# Threshold mix of the routed netlist
check-vt: $(LAYOUT_DIR)/final.gds
	$(PYTHON) scripts/cell_summary.py $(LAYOUT_DIR)/final.v --out $(LAYOUT_DIR)/reports/final_cells.rpt

# Constraint warnings of every stage, and the routed summary
check-logs: $(LAYOUT_DIR)/final.gds
	$(PYTHON) tools/check_logs.py $(LAYOUT_STAGE_LOGS) $(LAYOUT_DIR)/timing_func.log $(LAYOUT_DIR)/timing_shift.log \
	  $(LAYOUT_DIR)/timing_capture.log

check-route: $(LAYOUT_DIR)/final.gds
	$(PYTHON) scripts/check_route.py $(ROUTE_SUMMARY) --pending signoff/pending

# Own check of the spares: reach, mix, ties and clock leaves, with the
# cluster table
SPARE_CHECK_ARGS = $(addprefix --lef ,$(KIT_LEFS)) --settings flow/settings.tcl --mix flow/spare_mix.tsv \
  --chains $(GRADE_SPARE_DIR)/scan_chains.txt
check-spare: $(LAYOUT_DIR)/final.gds scripts/check_spare.py flow/spare_mix.tsv
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_spare.py $(LAYOUT_DIR)/final.def $(SPARE_CHECK_ARGS) --table $(CHECKS_DIR)/spare_clusters.tsv

# The same check must find a reach miss on the layout with one cluster removed
check-spare-dropped: $(LAYOUT_DIR)/final.gds scripts/check_spare.py tests/drop_cluster.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/drop_cluster.py $(LAYOUT_DIR)/final.def $(CHECKS_DIR)/dropped.def --cluster $(SPARE_DROP_CLUSTER)
	@$(PYTHON) scripts/check_spare.py $(CHECKS_DIR)/dropped.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --settings flow/settings.tcl --mix flow/spare_mix.tsv > $(CHECKS_DIR)/dropped.log 2>&1; status=$$?; \
	cat $(CHECKS_DIR)/dropped.log; \
	if [ $$status -ne 1 ] || ! grep -q "MISS reach:" $(CHECKS_DIR)/dropped.log; then \
	  echo "check-spare-dropped: FAIL, no reach miss with cluster $(SPARE_DROP_CLUSTER) removed"; exit 1; fi; \
	echo "check-spare-dropped: PASS, the check finds a reach miss with cluster $(SPARE_DROP_CLUSTER) removed"

# Sign-off: both grades from the committed files, each with the flow to GDS,
# the project's own checks, the sign-off command on its routed layout, and the
# checks that read that command's output. Every check runs; the target fails
# at the end if any failed.
OWN_CHECKS = check-floorplan check-vt check-logs check-route check-scan check-clock check-gating four-state \
  equivalence-grade check-spare check-spare-dropped
LATE_CHECKS := ir-map power-ratio

# The two layouts are built side by side, then judged in two lanes side by
# side, each with LANE_THREADS threads, since two whole sign-off runs at once
# is what this machine's memory allows. The grades share the patched copy,
# which their fault checks rebuild, so they are judged one after the other.
SIGNOFF_RELEASES := 1.4 2.1
SIGNOFF_LOGS := build/signoff_logs
LANE_THREADS ?= 7
signoff:
	$(MAKE) --no-print-directory views $(ECO2_RTL_DIGEST)
	$(MAKE) --no-print-directory grade RELEASE=1.4 THREADS=$(LANE_THREADS) & first=$$!; \
	  $(MAKE) --no-print-directory grade RELEASE=2.1 THREADS=$(LANE_THREADS); second=$$?; \
	  wait $$first && [ $$second -eq 0 ]
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	for release in $(SIGNOFF_RELEASES); do \
	  echo "==== release $$release started $$(date +%H:%M:%S), log $(SIGNOFF_LOGS)/release_$$release.log"; \
	  $(MAKE) --no-print-directory signoff-release RELEASE=$$release THREADS=$(LANE_THREADS) \
	    > $(SIGNOFF_LOGS)/release_$$release.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/release_$$release.status; \
	  echo "==== release $$release ended $$(date +%H:%M:%S): $$(tail -n 1 $(SIGNOFF_LOGS)/release_$$release.log)"; \
	done; \
	failed=""; \
	for release in $(SIGNOFF_RELEASES); do \
	  echo "==== release $$release"; cat $(SIGNOFF_LOGS)/release_$$release.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/release_$$release.status 2>/dev/null)" = 0 ] || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in release$$failed"; exit 1; fi; \
	echo "make signoff: releases 1.4 and 2.1 passed"

# The 1.5 GHz grade's [frozen] table starts from the routed 1.41 GHz layout
signoff-release: views timing $(SOURCE_STAMP)
	$(if $(filter 2.1,$(RELEASE)),$(MAKE) --no-print-directory build/g1410/spare/final.gds RELEASE=1.4)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== make $$check (release $(RELEASE))"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== signoff run $(LAYOUT_CONFIG)"; $(SIGNOFF) run $(LAYOUT_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(LATE_CHECKS); do \
	  echo "== make $$check (release $(RELEASE))"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	verdict=$$($(PYTHON) -c "import json; print(json.load(open('$(SIGNOFF_OUT)/report.json'))['verdict'])" \
	  2>/dev/null || echo "unread"); \
	if [ -n "$$failed" ]; then echo "make signoff: release $(RELEASE): FAIL:$$failed; sign-off verdict $$verdict"; exit 1; fi; \
	if [ "$$verdict" = "PASS" ]; then echo "make signoff: release $(RELEASE): every check passed, SIGNOFF PASS"; \
	else echo "make signoff: release $(RELEASE): every own check passed; sign-off verdict $$verdict" \
	  "(what is open stands in signoff/pending)"; fi

clean:
	rm -rf $(ECO2_DIR) build/g1410 build/g1500 build/signoff_lock build/equiv

# Hand-off views of the routed block
# Further hand-off targets, which handoff runs first
HANDOFF_EXTRA := handoff-ir handoff-activity handoff-spare $(if $(filter 2.1,$(RELEASE)),handoff-compare)
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hogfish_cmr_$(mode)_$(corner).lib))
HANDOFF_FILES = $(HANDOFF_DIR)/hogfish_cmr.gds $(HANDOFF_DIR)/hogfish_cmr.lef $(HANDOFF_VIEWS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hogfish_cmr_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/hogfish_cmr_$(mode).sdc)
include tools/handoff.mk

.PHONY: handoff
handoff: $(LAYOUT_DIR)/final.gds views $(HANDOFF_FILES) $(HANDOFF_EXTRA)
	$(PYTHON) scripts/check_handoff.py lef $(HANDOFF_DIR)/hogfish_cmr.lef $(LAYOUT_DIR)/final.def
	$(PYTHON) scripts/check_handoff.py liberty $(HANDOFF_DIR)/hogfish_cmr.v $(HANDOFF_VIEWS)
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_handoff.py slack --mode $$mode $(HANDOFF_DIR)/hogfish_cmr_$${mode}_$$corner.lib \
	    $(addprefix $(HANDOFF_DIR)/reports/$${mode}_$${corner}_,paths.json view.sdc period.txt) || failed=1; \
	done; done; exit $$failed

$(HANDOFF_DIR)/hogfish_cmr.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/hogfish_cmr.lef: $(LAYOUT_DIR)/final.gds flow/handoff.tcl flow/settings.tcl
	$(run_handoff_abstract)

$(HANDOFF_DIR)/hogfish_cmr_%.spef: $(LAYOUT_DIR)/final.gds flow/handoff_spef.tcl flow/handoff_corner.tcl
	$(call run_handoff_spef,$*)

$(HANDOFF_DIR)/hogfish_cmr_func_%.lib: $(HANDOFF_DIR)/hogfish_cmr_%.spef $(FUNC_SDC) flow/handoff_timing.tcl \
  flow/handoff_corner.tcl
	$(call run_handoff_view,func,$*,$(FUNC_SDC))

$(HANDOFF_DIR)/hogfish_cmr_shift_%.lib: $(HANDOFF_DIR)/hogfish_cmr_%.spef constraints/shift.sdc flow/handoff_timing.tcl \
  flow/handoff_corner.tcl
	$(call run_handoff_view,shift,$*,constraints/shift.sdc)

$(HANDOFF_DIR)/hogfish_cmr_capture_%.lib: $(HANDOFF_DIR)/hogfish_cmr_%.spef constraints/capture.sdc \
  flow/handoff_timing.tcl flow/handoff_corner.tcl
	$(call run_handoff_view,capture,$*,constraints/capture.sdc)

$(HANDOFF_DIR)/hogfish_cmr_func.sdc: $(HANDOFF_DIR)/hogfish_cmr_ss.spef $(FUNC_SDC) flow/handoff_sdc.tcl \
  flow/handoff_corner.tcl
	$(call run_handoff_sdc,func,$(FUNC_SDC))

$(HANDOFF_DIR)/hogfish_cmr_%.sdc: $(HANDOFF_DIR)/hogfish_cmr_ss.spef constraints/%.sdc flow/handoff_sdc.tcl \
  flow/handoff_corner.tcl
	$(call run_handoff_sdc,$*,constraints/$*.sdc)

.PHONY: handoff-ir handoff-activity handoff-spare handoff-compare

# Spare cluster table: place, cells and clock leaf of each cluster, measured
# on the layout by the own spare check
handoff-spare: $(LAYOUT_DIR)/final.gds scripts/check_spare.py flow/spare_mix.tsv
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_spare.py $(LAYOUT_DIR)/final.def $(SPARE_CHECK_ARGS) \
	  --table $(HANDOFF_DIR)/hogfish_cmr_spare_clusters.tsv

# IR maps and node tables at 1.25 times the virus power, with the lane rows,
# from the sign-off command's last whole run
handoff-ir:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --out $(HANDOFF_DIR)/ir --sources $(POWER_SOURCES) --tables
	$(PYTHON) scripts/hotspots.py $(SIGNOFF_OUT) --def $(LAYOUT_DIR)/final.def --csv $(HANDOFF_DIR)/ir/lanes.csv \
	  --rst $(HANDOFF_DIR)/ir/lanes.rst

# The virus run's activity on the routed netlist over its traffic window,
# with the release's design description, built twice and compared
handoff-activity:
	$(PYTHON) scripts/virus_activity.py --netlist $(LAYOUT_DIR)/final.v --signoff $(SIGNOFF_OUT) \
	  --window-power $(CHECKS_DIR)/power_virus --work build/handoff_work/activity_$(LAYOUT_NAME) \
	  --out $(HANDOFF_DIR)/activity --repeat --design $(POWER_DESIGN) --power-config $(POWER_CONFIG) \
	  --config $(LAYOUT_CONFIG)

# The 1.5 GHz grade's abstract must have the 1.41 GHz grade's outline and
# pins, so that it takes the same slot
ifeq ($(RELEASE),2.1)
HANDOFF_BASE_DIR := build/handoff_1410

handoff-compare: $(HANDOFF_DIR)/hogfish_cmr.lef scripts/check_handoff.py
	$(MAKE) --no-print-directory RELEASE=1.4 HANDOFF_DIR=$(HANDOFF_BASE_DIR) $(HANDOFF_BASE_DIR)/hogfish_cmr.lef
	$(PYTHON) scripts/check_handoff.py abstract $(HANDOFF_BASE_DIR)/hogfish_cmr.lef $(HANDOFF_DIR)/hogfish_cmr.lef
else
handoff-compare:
	@echo "handoff-compare: compares the 1.5 GHz grade with the 1.41 GHz grade; run it with RELEASE=2.1"; exit 1
endif
