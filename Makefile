# hogfish_cmr build

SHELL := /bin/bash
THREADS ?= 8
LANES ?= 10
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/hogfish_cmr.toml

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/hogfish_cmr.v
FLOW_SDC := constraints/func.sdc
RTL := $(shell grep -v '^//' rtl/files.f)
LATE_SCRIPTS := flow/scan.tcl flow/corners.tcl flow/cts.tcl flow/global_route.tcl flow/route.tcl flow/route_summary.tcl \
  flow/eco.tcl flow/finish.tcl flow/timing.tcl
STAGE_LOGS = $(addprefix $(FLOW_DIR)/,1_floorplan.log 2_place.log 3_scan.log 4_cts.log 5_1_groute.log 5_route.log \
  5_2_eco.log final.log)
FLOW_SCRIPTS = $(filter-out $(LATE_SCRIPTS) flow/handoff%.tcl flow/eco1%.tcl flow/spare%.tcl flow/metal%.tcl flow/grade%.tcl,\
  $(wildcard flow/*.tcl)) $(FLOW_SDC)

# Release 1.1: the meter profile read, a functional ECO on release 1.0's routed layout
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_STAMP := $(ECO_SRC)/.patched
ECO_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/hogfish_cmr.v
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_CONFIG := signoff/hogfish_cmr_eco1.toml
ECO_STAGE_LOGS = $(addprefix $(ECO_FLOW_DIR)/,eco1_2_route.log eco1_3_repair.log final.log)

# Release 1.2: spare cell clusters on release 1.1's routed layout
SPARE_DIR := build/spare
SPARE_FLOW_DIR := $(SPARE_DIR)/flow
SPARE_PLAN := $(SPARE_DIR)/spare_plan.tsv
SPARE_CONFIG := signoff/hogfish_cmr_spare.toml
SPARE_STAGE_LOGS = $(addprefix $(SPARE_FLOW_DIR)/,spare_2_route.log final.log)
# Release 1.3: revision 2, a metal-only change with the release 1.2 spares
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_STAMP := $(ECO2_SRC)/.patched
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/hogfish_cmr.v
METAL_FLOW_DIR := $(ECO2_DIR)/flow
ECO2_CONFIG := signoff/hogfish_cmr_eco2.toml
METAL_STAGE_LOGS = $(addprefix $(METAL_FLOW_DIR)/,metal_1_route.log final.log)
# Release 2.0: the 1.5 GHz grade, the release 1.3 function laid out afresh at
# 666 ps in the release 1.0 outline, bands, grid and pins, with the release
# 1.2 spare clusters placed on its own routed layout
GRADE_DIR := build/g1500
GRADE_SDC := constraints/g1500/func.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/hogfish_cmr.v
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_SPARE_DIR := $(GRADE_DIR)/spare
GRADE_SPARE_PLAN := $(GRADE_DIR)/spare_plan.tsv
GRADE_CONFIG := signoff/hogfish_cmr_1500.toml
GRADE_PINS_DEF := $(FLOW_DIR)/2_place.def
GRADE_VARS = NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC) PINS_DEF=$(GRADE_PINS_DEF) CAPTURE_LOSS_PS=0.5 \
  SETUP_MARGIN_ECO=14
GRADE_FLOW_LOGS = $(addprefix $(GRADE_FLOW_DIR)/,1_floorplan.log 2_place.log 3_scan.log 4_cts.log 5_1_groute.log \
  5_route.log 5_2_eco.log 5_3_enable.log final.log)
GRADE_STAGE_LOGS = $(GRADE_FLOW_LOGS) $(addprefix $(GRADE_SPARE_DIR)/,spare_2_route.log final.log)
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_128x64.lef)

# Layout under check: release 1.0, the ECO's with RELEASE=1.1, or the spares' with RELEASE=1.2
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_NAME := hogfish_cmr
LAYOUT_CONFIG := $(CONFIG)
SOURCE_ROOT := .
SOURCE_STAMP :=
LAYOUT_STAGE_LOGS = $(STAGE_LOGS)
ROUTE_SUMMARY := $(FLOW_DIR)/reports/5_2_eco_summary.txt
FLOORPLAN_DEF := $(FLOW_DIR)/2_place.def
FLOORPLAN_ARGS :=
CHECKS_DIR := build/checks
HANDOFF_DIR ?= build/handoff
EQUIVALENCE_TARGET := equivalence
else ifeq ($(RELEASE),1.1)
LAYOUT_DIR := $(ECO_FLOW_DIR)
LAYOUT_NAME := hogfish_cmr_eco1
LAYOUT_CONFIG := $(ECO_CONFIG)
SOURCE_ROOT := $(ECO_SRC)
SOURCE_STAMP := $(ECO_STAMP)
LAYOUT_STAGE_LOGS = $(ECO_STAGE_LOGS)
ROUTE_SUMMARY := $(ECO_FLOW_DIR)/reports/eco1_3_repair_summary.txt
FLOORPLAN_DEF := $(ECO_FLOW_DIR)/final.def
FLOORPLAN_ARGS := --floorplan $(FLOW_DIR)/1_floorplan.def
CHECKS_DIR := $(ECO_DIR)/checks
HANDOFF_DIR ?= build/handoff_eco1
EQUIVALENCE_TARGET := equivalence-eco1
else ifeq ($(RELEASE),1.2)
LAYOUT_DIR := $(SPARE_FLOW_DIR)
LAYOUT_NAME := hogfish_cmr_spare
LAYOUT_CONFIG := $(SPARE_CONFIG)
SOURCE_ROOT := $(ECO_SRC)
SOURCE_STAMP := $(ECO_STAMP)
LAYOUT_STAGE_LOGS = $(SPARE_STAGE_LOGS)
ROUTE_SUMMARY := $(SPARE_FLOW_DIR)/reports/spare_2_route_summary.txt
FLOORPLAN_DEF := $(SPARE_FLOW_DIR)/final.def
FLOORPLAN_ARGS := --floorplan $(FLOW_DIR)/1_floorplan.def
CHECKS_DIR := $(SPARE_DIR)/checks
HANDOFF_DIR ?= build/handoff_spare
EQUIVALENCE_TARGET := equivalence-spare
else ifeq ($(RELEASE),1.3)
LAYOUT_DIR := $(METAL_FLOW_DIR)
LAYOUT_NAME := hogfish_cmr_eco2
LAYOUT_CONFIG := $(ECO2_CONFIG)
SOURCE_ROOT := $(ECO2_SRC)
SOURCE_STAMP := $(ECO2_STAMP)
LAYOUT_STAGE_LOGS = $(METAL_STAGE_LOGS)
ROUTE_SUMMARY := $(METAL_FLOW_DIR)/reports/metal_1_route_summary.txt
FLOORPLAN_DEF := $(METAL_FLOW_DIR)/final.def
FLOORPLAN_ARGS := --floorplan $(FLOW_DIR)/1_floorplan.def
CHECKS_DIR := $(ECO2_DIR)/checks
HANDOFF_DIR ?= build/handoff_eco2
EQUIVALENCE_TARGET := equivalence-eco2
else ifeq ($(RELEASE),2.0)
LAYOUT_DIR := $(GRADE_SPARE_DIR)
LAYOUT_NAME := hogfish_cmr_1500
LAYOUT_CONFIG := $(GRADE_CONFIG)
SOURCE_ROOT := $(ECO2_SRC)
SOURCE_STAMP := $(ECO2_STAMP)
LAYOUT_STAGE_LOGS = $(GRADE_STAGE_LOGS)
ROUTE_SUMMARY := $(GRADE_SPARE_DIR)/reports/spare_2_route_summary.txt
FLOORPLAN_DEF := $(GRADE_FLOW_DIR)/2_place.def
FLOORPLAN_ARGS := --pins $(GRADE_PINS_DEF)
CHECKS_DIR := $(GRADE_DIR)/checks
HANDOFF_DIR ?= build/handoff_g1500
EQUIVALENCE_TARGET := equivalence-grade
FUNC_SDC := $(GRADE_SDC)
CLOCK_PERIOD_NS := 0.666
else
$(error RELEASE is 1.0, 1.1, 1.2, 1.3 or 2.0)
endif
# The functional constraints and core clock period of the layout under check
FUNC_SDC ?= constraints/func.sdc
CLOCK_PERIOD_NS ?= 0.709
SIGNOFF_OUT := build/signoff/$(LAYOUT_NAME)

include tools/tools.mk
include tools/clock.mk
include tools/equivalence.mk
include tools/verification.mk

.PHONY: all signoff signoff-release views synth floorplan place scan cts groute route eco finish timing check-scan check-clock \
  check-gating check-vt check-logs check-route ir-map power-ratio bumps early check-floorplan bench model test lock clean \
  eco1-src eco1-synth eco1-patch eco1 spare-plan spare check-spare check-spare-dropped eco2-src eco2-synth eco2 eco2-reason \
  base-digests check-masks check-masks-bad check-base-moved check-spare-unlisted

all: place

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) rtl/files.f $(FLOW_SDC) tools/synth.tcl
	$(run_synthesis)
	$(PYTHON) scripts/cell_summary.py $(NETLIST) --out $(SYNTH_DIR)/cells.rpt

# Floorplan, with pins and power grid
floorplan: $(FLOW_DIR)/1_floorplan.def

$(FLOW_DIR)/1_floorplan.def: $(NETLIST) $(FLOW_SCRIPTS)
	$(call run_stage,floorplan,1_floorplan,)

# Copy the bump feed points of the power grid into the sign-off configuration
bumps: $(FLOW_DIR)/1_floorplan.def
	cp $(FLOW_DIR)/power_sources.toml signoff/hogfish_cmr.power.toml

# Global and detailed placement
place: $(FLOW_DIR)/2_place.def

$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/1_floorplan.def $(FLOW_SCRIPTS)
	$(call run_stage,place,2_place,$(FLOW_DIR)/1_floorplan.odb)

# Scan stitching by location
scan: $(FLOW_DIR)/3_scan.def

$(FLOW_DIR)/3_scan.def: $(FLOW_DIR)/2_place.def flow/scan.tcl flow/settings.tcl $(FLOW_SDC)
	$(call run_stage,scan,3_scan,$(FLOW_DIR)/2_place.odb)

# Clock tree, setup and hold repair at both corners
cts: $(FLOW_DIR)/4_cts.def

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/3_scan.def flow/cts.tcl flow/port_buffers.tcl flow/corners.tcl flow/settings.tcl \
  tools/router_hooks.tcl $(FLOW_SDC)
	$(call run_stage,cts,4_cts,$(FLOW_DIR)/3_scan.odb)

# Global routing, with repair on its wires
groute: $(FLOW_DIR)/5_1_groute.def

$(FLOW_DIR)/5_1_groute.def: $(FLOW_DIR)/4_cts.def flow/global_route.tcl flow/corners.tcl flow/settings.tcl \
  $(FLOW_SDC)
	$(call run_stage,global_route,5_1_groute,$(FLOW_DIR)/4_cts.odb)

# Detailed routing
route: $(FLOW_DIR)/5_route.def

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/5_1_groute.def flow/route.tcl flow/route_summary.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(FLOW_SDC)
	$(call run_stage,route,5_route,$(FLOW_DIR)/5_1_groute.odb)

# Repair of the last timing misses on the routed layout
eco: $(FLOW_DIR)/5_2_eco.def

$(FLOW_DIR)/5_2_eco.def: $(FLOW_DIR)/5_route.def flow/eco.tcl flow/route_summary.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(FLOW_SDC) constraints/capture.sdc
	$(call run_stage,eco,5_2_eco,$(FLOW_DIR)/5_route.odb)

# Fillers, extraction, netlist, GDS and picture
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/5_2_eco.def flow/finish.tcl flow/merge_gds.py flow/corners.tcl flow/settings.tcl
	$(call run_stage,finish,final,$(FLOW_DIR)/5_2_eco.odb)
	$(run_gds_merge)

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
early: $(FLOW_DIR)/2_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/2_place.def

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) flow/check_floorplan.py $(FLOORPLAN_DEF) $(FLOORPLAN_ARGS)

lock:
	$(SIGNOFF) validate $(CONFIG)
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff_lock
	$(SIGNOFF) validate $(ECO_CONFIG)
	$(SIGNOFF) validate $(SPARE_CONFIG)
	$(SIGNOFF) validate $(ECO2_CONFIG)
	$(SIGNOFF) validate $(GRADE_CONFIG)

bench:
	tb/run_bench.sh

model:
	formal/run_models.sh

test: lock bench

# Continuous integration
# Unit tests and the sign-off command's source checks come first. The layouts
# are then built side by side in two jobs with the thread count pinned: the
# release chain (1.0, the ECO of 1.1, the spares of 1.2 and the metal stage of
# 1.3 after its digest check) and the 1.5 GHz grade, which waits only for the
# placed release 1.0 layout whose pins it copies. Each layout's checks follow:
# release 1.0's early check, floorplan, stage logs, route check, goals and
# proof; release 1.1's logs, route check, source checks and proof; release
# 1.2's logs, route check, spare check with its failure on a cluster removed
# and proof; release 1.3's reason on the release 1.2 RTL, logs, route check,
# mask checks with their two failures, spare check with its failure on a row
# taken out, source checks and proof; and the grade's logs, route checks with
# the unconstrained endpoints, floorplan and pin check, scan check, early check
# on its placed DEF, source checks on its configuration and proof against the
# release 1.3 RTL.
CI_THREADS ?= 7
ci:
	$(PYTHON) -m pytest -q model tests tools
	$(SIGNOFF) validate $(CONFIG)
	$(SIGNOFF) validate $(ECO_CONFIG)
	$(SIGNOFF) validate $(SPARE_CONFIG)
	$(SIGNOFF) validate $(ECO2_CONFIG)
	$(SIGNOFF) validate $(GRADE_CONFIG)
	$(MAKE) views
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) check-gating
	$(MAKE) eco1-src eco2-src
	tests/eco2_reason.sh rtl
	$(MAKE) -j 2 THREADS=$(CI_THREADS) $(METAL_FLOW_DIR)/final.gds $(GRADE_SPARE_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/2_place.def
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/2_place.def
	$(PYTHON) tools/check_logs.py $(STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(FLOW_DIR)/reports/5_2_eco_summary.txt --pending signoff/pending
	$(SIGNOFF) run $(CONFIG) --only bench,placement,goals --out build/signoff_ci_goals
	$(MAKE) equivalence THREADS=$(CI_THREADS)
	$(PYTHON) tools/check_logs.py $(ECO_STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(ECO_FLOW_DIR)/reports/eco1_3_repair_summary.txt --pending signoff/pending
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_ci_eco1
	$(MAKE) equivalence-eco1 THREADS=$(CI_THREADS)
	$(MAKE) check-gating RELEASE=1.1
	$(PYTHON) tools/check_logs.py $(SPARE_STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(SPARE_FLOW_DIR)/reports/spare_2_route_summary.txt --pending signoff/pending
	$(MAKE) check-spare RELEASE=1.2
	$(MAKE) check-spare-dropped RELEASE=1.2
	$(MAKE) equivalence-spare RELEASE=1.2 THREADS=$(CI_THREADS)
	$(PYTHON) tools/check_logs.py $(METAL_STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(METAL_FLOW_DIR)/reports/metal_1_route_summary.txt --pending signoff/pending
	$(MAKE) check-masks check-masks-bad check-base-moved RELEASE=1.3
	$(MAKE) check-spare check-spare-unlisted RELEASE=1.3
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff_ci_eco2
	$(MAKE) equivalence-eco2 RELEASE=1.3 THREADS=$(CI_THREADS)
	$(PYTHON) tools/check_logs.py $(GRADE_STAGE_LOGS)
	$(PYTHON) scripts/check_route.py $(GRADE_FLOW_DIR)/reports/5_3_enable_summary.txt --pending signoff/pending
	$(PYTHON) scripts/check_route.py $(GRADE_SPARE_DIR)/reports/spare_2_route_summary.txt --pending signoff/pending
	$(PYTHON) flow/check_floorplan.py $(GRADE_FLOW_DIR)/2_place.def --pins $(GRADE_PINS_DEF)
	$(MAKE) check-scan RELEASE=2.0
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_FLOW_DIR)/2_place.def
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff_ci_grade
	$(MAKE) equivalence-grade RELEASE=2.0 THREADS=$(CI_THREADS)

# Own static IR map at 1.25 times the virus power, by rail, from the sign-off
# command's last whole run
ir-map:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --out $(CHECKS_DIR)/ir_map --sources $(POWER_SOURCES)

# Standard-cell power of the virus run against the workload's, over their
# traffic windows, judged at TT and reported at FF
POWER_VARS = -D flow=$(LAYOUT_DIR) -D design=$(POWER_DESIGN) -D synth=$(POWER_SYNTH)
POWER_CONFIG := signoff/workload_power.toml
POWER_SOURCES := signoff/hogfish_cmr.power.toml
ifeq ($(RELEASE),2.0)
POWER_DESIGN := g1500/design.json
POWER_SYNTH := $(GRADE_NETLIST)
POWER_CONFIG := signoff/workload_power_1500.toml
POWER_SOURCES := signoff/hogfish_cmr_1500.power.toml
else ifeq ($(RELEASE),1.3)
POWER_DESIGN := eco/eco2/design.json
POWER_SYNTH := $(ECO2_NETLIST)
else ifneq ($(RELEASE),1.0)
POWER_DESIGN := eco/eco1/design.json
POWER_SYNTH := $(ECO_NETLIST)
else
POWER_DESIGN := design.json
POWER_SYNTH := $(NETLIST)
endif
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

# Sign-off: every release from the committed files, each with the flow to
# GDS, the project's own checks, the sign-off command on its routed layout,
# and the checks that read that command's output. Every check runs; the
# target fails at the end if any failed.
OWN_CHECKS = check-floorplan check-vt check-logs check-route check-scan check-clock check-gating four-state \
  $(EQUIVALENCE_TARGET) $(if $(filter 1.2 1.3 2.0,$(RELEASE)),check-spare check-spare-dropped) \
  $(if $(filter 1.3,$(RELEASE)),check-spare-unlisted check-masks check-masks-bad check-base-moved)
LATE_CHECKS := ir-map power-ratio

# The layouts are built first: the release chain, in which each release
# starts from the routed database of the one before, beside the 1.5 GHz
# grade. The releases are then judged in two lanes side by side, each with
# LANE_THREADS threads, since two whole sign-off runs at once is what this
# machine's memory allows. Releases 1.1 and 1.2 share the release 1.1 patched
# copy and its work folders, so they go in one lane; 1.3 and the grade share
# the release 1.3 copy, which their fault checks rebuild, so they go in the
# other, after 1.0. Each release writes its own log.
SIGNOFF_RELEASES := 1.0 1.1 1.2 1.3 2.0
SIGNOFF_LOGS := build/signoff_logs
LANE_THREADS ?= 7
signoff:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory -j 2 THREADS=$(LANE_THREADS) $(METAL_FLOW_DIR)/final.gds $(GRADE_SPARE_DIR)/final.gds
	$(MAKE) --no-print-directory $(ECO2_NETLIST) $(EQUIV_DIR)/synth/hogfish_cmr.v
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	lane() { \
	  for release in "$$@"; do \
	    echo "==== release $$release started $$(date +%H:%M:%S), log $(SIGNOFF_LOGS)/release_$$release.log"; \
	    $(MAKE) --no-print-directory signoff-release RELEASE=$$release THREADS=$(LANE_THREADS) \
	      > $(SIGNOFF_LOGS)/release_$$release.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/release_$$release.status; \
	    echo "==== release $$release ended $$(date +%H:%M:%S): $$(tail -n 1 $(SIGNOFF_LOGS)/release_$$release.log)"; \
	  done; \
	}; \
	lane 1.0 1.3 2.0 & lane 1.1 1.2 & wait; \
	failed=""; \
	for release in $(SIGNOFF_RELEASES); do \
	  echo "==== release $$release"; cat $(SIGNOFF_LOGS)/release_$$release.log; \
	  [ "$$(cat $(SIGNOFF_LOGS)/release_$$release.status 2>/dev/null)" = 0 ] || failed="$$failed $$release"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in release$$failed"; exit 1; fi; \
	echo "make signoff: releases 1.0, 1.1, 1.2, 1.3 and 2.0 passed"

# The grade's [frozen] table starts from the routed release 1.0 layout
signoff-release: views timing $(SOURCE_STAMP) $(if $(filter 2.0,$(RELEASE)),$(FLOW_DIR)/final.gds)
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

# Release 1.3 sources: the release 1.1 patched copy with the revision 2
# patches on top. Every patch must apply exactly.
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

# Synthesis of the release 1.3 patched RTL, which chooses the spares' terms
# and which the sign-off equivalence reads
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_STAMP) tools/synth.tcl
	$(call run_synthesis_in,$(ECO2_SRC),$(ECO2_SYNTH_DIR))
	$(PYTHON) scripts/cell_summary.py $(ECO2_NETLIST) --out $(ECO2_SYNTH_DIR)/cells.rpt

# The rebuilt release 1.2 layout must be the released base: its routed DEF
# and each GDS layer against the digests recorded from the signed-off run
ECO2_DIGESTS := eco/eco2/base_digests.tsv
ECO2_EDITS := eco/eco2/edits.tsv
ECO2_CHECKS_DIR := $(ECO2_DIR)/checks
# The GDS merge writes the DEF's placement blockages on 31/0, which the kit's
# layer map does not name
MASK_LAYERS := --layer 31/0=PLACEMENT_BLK

$(ECO2_DIR)/base_checked: $(SPARE_FLOW_DIR)/final.gds $(ECO2_DIGESTS) scripts/check_masks.py
	mkdir -p $(ECO2_DIR)
	$(PYTHON) scripts/check_masks.py base --def $(SPARE_FLOW_DIR)/final.def --gds $(SPARE_FLOW_DIR)/final.gds \
	  $(MASK_LAYERS) --digests $(ECO2_DIGESTS)
	touch $@

# Digests of the released 1.2 DEF and GDS layers, kept in eco/eco2/. No rule
# makes the file itself, so that a rebuilt release 1.2 is recorded again only
# when this target is named.
base-digests: $(SPARE_FLOW_DIR)/final.gds scripts/check_masks.py
	$(PYTHON) scripts/check_masks.py digest --def $(SPARE_FLOW_DIR)/final.def --gds $(SPARE_FLOW_DIR)/final.gds \
	  $(MASK_LAYERS) --out $(ECO2_DIGESTS)

# Release 1.3 changes the signal metals M1 to M7 and vias V1 to V6 only
check-masks: $(METAL_FLOW_DIR)/final.gds scripts/check_masks.py $(ECO2_DIGESTS)
	mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON) scripts/check_masks.py masks --gds $(METAL_FLOW_DIR)/final.gds $(MASK_LAYERS) --digests $(ECO2_DIGESTS) \
	  | tee $(ECO2_CHECKS_DIR)/masks.log; test $${PIPESTATUS[0]} -eq 0

# The mask check must fail on release 1.1, whose base layers the spares changed
check-masks-bad: $(ECO_FLOW_DIR)/final.gds scripts/check_masks.py $(ECO2_DIGESTS)
	mkdir -p $(ECO2_CHECKS_DIR)
	@$(PYTHON) scripts/check_masks.py masks --gds $(ECO_FLOW_DIR)/final.gds $(MASK_LAYERS) --digests $(ECO2_DIGESTS) \
	  > $(ECO2_CHECKS_DIR)/masks_bad.log 2>&1; status=$$?; cat $(ECO2_CHECKS_DIR)/masks_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "BASE CHANGED" $(ECO2_CHECKS_DIR)/masks_bad.log; then \
	  echo "check-masks-bad: FAIL, no base layer change found on release 1.1"; exit 1; fi; \
	echo "check-masks-bad: PASS, the check finds base layers of release 1.1 changed"

# The base check must fail on the release 1.2 DEF with one component moved one site
check-base-moved: $(SPARE_FLOW_DIR)/final.gds scripts/check_masks.py tests/move_component.py $(ECO2_DIGESTS)
	mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON) tests/move_component.py $(SPARE_FLOW_DIR)/final.def $(ECO2_CHECKS_DIR)/moved.def
	@$(PYTHON) scripts/check_masks.py base --def $(ECO2_CHECKS_DIR)/moved.def --gds $(SPARE_FLOW_DIR)/final.gds \
	  $(MASK_LAYERS) --digests $(ECO2_DIGESTS) > $(ECO2_CHECKS_DIR)/base_moved.log 2>&1; status=$$?; \
	cat $(ECO2_CHECKS_DIR)/base_moved.log; \
	if [ $$status -ne 1 ] || ! grep -q "DIFFERS DEF" $(ECO2_CHECKS_DIR)/base_moved.log; then \
	  echo "check-base-moved: FAIL, the moved component is not found"; exit 1; fi; \
	echo "check-base-moved: PASS, the base check finds the DEF changed"

# The metal-only change on the routed release 1.2 database: the table's
# edits on spare cells, the changed nets routed on the signal layers, then
# the final views without refill, and timing in every mode
eco2: $(METAL_FLOW_DIR)/final.gds
	$(MAKE) --no-print-directory timing RELEASE=1.3

$(METAL_FLOW_DIR)/metal_1_route.def: $(ECO2_DIR)/base_checked $(ECO2_EDITS) flow/metal.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(FLOW_SDC)
	$(call run_stage_in,$(METAL_FLOW_DIR),metal,metal_1_route,$(SPARE_FLOW_DIR)/final.odb,EDITS=$(ECO2_EDITS))
	cp $(SPARE_FLOW_DIR)/scan_chains.txt $(METAL_FLOW_DIR)/scan_chains.txt

$(METAL_FLOW_DIR)/final.gds: $(METAL_FLOW_DIR)/metal_1_route.def flow/metal_finish.tcl flow/merge_gds.py \
  flow/corners.tcl flow/settings.tcl flow/metal_picture.py
	$(call run_stage_in,$(METAL_FLOW_DIR),metal_finish,final,$(METAL_FLOW_DIR)/metal_1_route.odb)
	$(call run_gds_merge,$(METAL_FLOW_DIR))
	klayout -zz -r flow/metal_picture.py -rd def=$(METAL_FLOW_DIR)/final.def \
	  -rd cells=$(METAL_FLOW_DIR)/reports/metal_cells.txt -rd png=$(METAL_FLOW_DIR)/metal.png

# The reason for release 1.3: the patched bench's two new checks must fail on
# the release 1.2 RTL and on its routed netlist
eco2-reason: $(ECO_STAMP) $(SPARE_FLOW_DIR)/final.gds
	tests/eco2_reason.sh rtl
	tests/eco2_reason.sh netlist

# Release 1.1 sources: the frozen RTL, testbench, constraints and tool scripts
# copied, with the ECO's patches applied. A patch must apply exactly, with no
# offset or fuzz.
eco1-src: $(ECO_STAMP)

$(ECO_STAMP): $(RTL) rtl/files.f $(wildcard rtl/macros/*.v tb/* tools/*) constraints/func.sdc $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints tools $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco1-src: applying $$patch_file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i "$$(realpath $$patch_file)" > $(ECO_SRC)/patch.log 2>&1; \
	  status=$$?; cat $(ECO_SRC)/patch.log; \
	  if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|reject|ignoring' $(ECO_SRC)/patch.log; then \
	    echo "eco1-src: FAIL: $$patch_file does not apply cleanly"; exit 1; fi; \
	done
	touch $@

# Synthesis of the patched RTL with the release's settings
eco1-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP) tools/synth.tcl
	$(call run_synthesis_in,$(ECO_SRC),$(ECO_SYNTH_DIR))
	$(PYTHON) scripts/cell_summary.py $(ECO_NETLIST) --out $(ECO_SYNTH_DIR)/cells.rpt

# The cones of the endpoints whose logic changed, copied whole from the
# patched netlist, and the release's routed netlist with them in
eco1-patch: $(ECO_DIR)/patched.v

$(ECO_DIR)/patched.v: $(ECO_NETLIST) $(FLOW_DIR)/final.gds eco/eco1/endpoints.txt scripts/eco_copy_cones.py \
  eco/eco1/datapath_patch.py scripts/eco_cones.py scripts/eco_netlist.py
	$(PYTHON) scripts/eco_copy_cones.py --reuse --start $(FLOW_DIR)/final.v --new $(ECO_NETLIST) \
	  $(addprefix --liberty ,$(EQUIV_LIBERTY)) --endpoints eco/eco1/endpoints.txt --out $(ECO_DIR)/patch.json \
	  | tee $(ECO_DIR)/patch.log; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) eco/eco1/datapath_patch.py --start $(FLOW_DIR)/final.v --patch $(ECO_DIR)/patch.json \
	  $(addprefix --liberty ,$(EQUIV_LIBERTY))
	$(PYTHON) scripts/eco_netlist.py --start $(FLOW_DIR)/final.v --patch $(ECO_DIR)/patch.json --out $@

# The ECO on the routed release 1.0 database: the new logic in, placed and
# routed, repaired in every mode, then filled and written out
eco1: $(ECO_FLOW_DIR)/final.gds

$(ECO_FLOW_DIR)/eco1_2_route.def: $(ECO_DIR)/patched.v $(FLOW_DIR)/final.gds flow/eco1_netlist.tcl \
  flow/eco1_registers.tcl flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(FLOW_SDC)
	$(call run_stage_in,$(ECO_FLOW_DIR),eco1_netlist,eco1_2_route,$(FLOW_DIR)/final.odb,PATCHED_NETLIST=$(ECO_DIR)/patched.v START_CHAINS=$(FLOW_DIR)/scan_chains.txt CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt)

$(ECO_FLOW_DIR)/eco1_3_repair.def: $(ECO_FLOW_DIR)/eco1_2_route.def flow/eco1_repair.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(FLOW_SDC) constraints/shift.sdc constraints/capture.sdc
	$(call run_stage_in,$(ECO_FLOW_DIR),eco1_repair,eco1_3_repair,$(ECO_FLOW_DIR)/eco1_2_route.odb,START_DEF=$(FLOW_DIR)/final.def)

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/eco1_3_repair.def flow/finish.tcl flow/merge_gds.py flow/corners.tcl \
  flow/settings.tcl flow/eco1_picture.py
	$(call run_stage_in,$(ECO_FLOW_DIR),finish,final,$(ECO_FLOW_DIR)/eco1_3_repair.odb)
	$(call run_gds_merge,$(ECO_FLOW_DIR))
	klayout -zz -r flow/eco1_picture.py -rd def=$(ECO_FLOW_DIR)/final.def \
	  -rd cells=$(ECO_FLOW_DIR)/reports/eco1_cells.txt -rd png=$(ECO_FLOW_DIR)/eco1.png

# Release 1.2 spare plan: clusters that reach every standard cell, packed
# into the fill of the release 1.1 layout
spare-plan: $(SPARE_PLAN)

$(SPARE_PLAN): $(ECO_FLOW_DIR)/final.gds scripts/spare_plan.py flow/spare_mix.tsv flow/settings.tcl
	mkdir -p $(SPARE_DIR)
	$(PYTHON) scripts/spare_plan.py $(ECO_FLOW_DIR)/final.def $(addprefix --lef ,$(KIT_LEFS)) --settings flow/settings.tcl \
	  --mix flow/spare_mix.tsv --out $@

# The spares placed, tied, clocked and routed on the routed release 1.1
# database, then filled and written out
spare: $(SPARE_FLOW_DIR)/final.gds

$(SPARE_FLOW_DIR)/spare_2_route.def: $(SPARE_PLAN) $(ECO_FLOW_DIR)/final.gds flow/spare.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(FLOW_SDC)
	$(call run_stage_in,$(SPARE_FLOW_DIR),spare,spare_2_route,$(ECO_FLOW_DIR)/final.odb,SPARE_PLAN=$(SPARE_PLAN))
	cp $(ECO_FLOW_DIR)/scan_chains.txt $(SPARE_FLOW_DIR)/scan_chains.txt

$(SPARE_FLOW_DIR)/final.gds: $(SPARE_FLOW_DIR)/spare_2_route.def flow/finish.tcl flow/merge_gds.py flow/corners.tcl \
  flow/settings.tcl flow/eco1_picture.py
	$(call run_stage_in,$(SPARE_FLOW_DIR),finish,final,$(SPARE_FLOW_DIR)/spare_2_route.odb)
	$(call run_gds_merge,$(SPARE_FLOW_DIR))
	klayout -zz -r flow/eco1_picture.py -rd def=$(SPARE_FLOW_DIR)/final.def \
	  -rd cells=$(SPARE_FLOW_DIR)/reports/spare_cells.txt -rd png=$(SPARE_FLOW_DIR)/spare.png

# Spare layout under check: release 1.2, or release 1.3 with its table of
# edits. The scan chains are those of release 1.2 in both, since a metal-only
# change keeps them.
ifeq ($(RELEASE),1.3)
SPARE_CHECK_FLOW := $(METAL_FLOW_DIR)
SPARE_CHECK_DIR := $(ECO2_CHECKS_DIR)
SPARE_CHECK_EDITS := --edits $(ECO2_EDITS)
SPARE_CHECK_CHAINS := $(SPARE_FLOW_DIR)/scan_chains.txt
else ifeq ($(RELEASE),2.0)
SPARE_CHECK_FLOW := $(GRADE_SPARE_DIR)
SPARE_CHECK_DIR := $(GRADE_DIR)/checks
SPARE_CHECK_EDITS :=
SPARE_CHECK_CHAINS := $(GRADE_SPARE_DIR)/scan_chains.txt
# Cluster 0's cells are all within reach of its neighbours in the grade's
# plan; without cluster 3 the check must find cells out of reach
SPARE_DROP_CLUSTER := 3
else
SPARE_CHECK_FLOW := $(SPARE_FLOW_DIR)
SPARE_CHECK_DIR := $(SPARE_DIR)/checks
SPARE_CHECK_EDITS :=
SPARE_CHECK_CHAINS := $(SPARE_FLOW_DIR)/scan_chains.txt
endif
SPARE_DROP_CLUSTER ?= 0
SPARE_CHECK_ARGS = $(addprefix --lef ,$(KIT_LEFS)) --settings flow/settings.tcl --mix flow/spare_mix.tsv \
  --chains $(SPARE_CHECK_CHAINS)

# Own check of the spares: reach, mix, ties and clock leaves, with the
# cluster table, and at release 1.3 every row of the table of edits
check-spare: $(SPARE_CHECK_FLOW)/final.gds scripts/check_spare.py flow/spare_mix.tsv $(if $(SPARE_CHECK_EDITS),$(ECO2_EDITS))
	mkdir -p $(SPARE_CHECK_DIR)
	$(PYTHON) scripts/check_spare.py $(SPARE_CHECK_FLOW)/final.def $(SPARE_CHECK_ARGS) \
	  --table $(SPARE_CHECK_DIR)/spare_clusters.tsv $(SPARE_CHECK_EDITS)

# The same check must find a reach miss on the layout with its first cluster
# removed
check-spare-dropped: $(SPARE_CHECK_FLOW)/final.gds scripts/check_spare.py tests/drop_cluster.py
	mkdir -p $(SPARE_CHECK_DIR)
	$(PYTHON) tests/drop_cluster.py $(SPARE_CHECK_FLOW)/final.def $(SPARE_CHECK_DIR)/dropped.def \
	  --cluster $(SPARE_DROP_CLUSTER)
	@$(PYTHON) scripts/check_spare.py $(SPARE_CHECK_DIR)/dropped.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --settings flow/settings.tcl --mix flow/spare_mix.tsv > $(SPARE_CHECK_DIR)/dropped.log 2>&1; status=$$?; \
	cat $(SPARE_CHECK_DIR)/dropped.log; \
	if [ $$status -ne 1 ] || ! grep -q "MISS reach:" $(SPARE_CHECK_DIR)/dropped.log; then \
	  echo "check-spare-dropped: FAIL, no reach miss with cluster $(SPARE_DROP_CLUSTER) removed"; exit 1; fi; \
	echo "check-spare-dropped: PASS, the check finds a reach miss with cluster $(SPARE_DROP_CLUSTER) removed"

# The spare check must fail on release 1.3 with the table's first spare row
# taken out
check-spare-unlisted: $(METAL_FLOW_DIR)/final.gds scripts/check_spare.py flow/spare_mix.tsv $(ECO2_EDITS)
	mkdir -p $(ECO2_CHECKS_DIR)
	awk -F'\t' '/^#/ || NF == 0 {print; next} !dropped && $$1 ~ /^spare_/ {dropped = 1; next} {print}' \
	  $(ECO2_EDITS) > $(ECO2_CHECKS_DIR)/edits_unlisted.tsv
	@$(PYTHON) scripts/check_spare.py $(METAL_FLOW_DIR)/final.def $(SPARE_CHECK_ARGS) \
	  --edits $(ECO2_CHECKS_DIR)/edits_unlisted.tsv > $(ECO2_CHECKS_DIR)/spare_unlisted.log 2>&1; status=$$?; \
	cat $(ECO2_CHECKS_DIR)/spare_unlisted.log; \
	if [ $$status -ne 1 ] || ! grep -qE "MISS edits: .*(used but not listed|used spare left tied)" \
	  $(ECO2_CHECKS_DIR)/spare_unlisted.log; then \
	  echo "check-spare-unlisted: FAIL, no unlisted spare found with a row taken out"; exit 1; fi; \
	echo "check-spare-unlisted: PASS, the check finds the spare that the table no longer lists"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(ECO_DIR) $(SPARE_DIR) $(ECO2_DIR) $(GRADE_DIR) build/signoff_lock build/equiv

# Hand-off views of the routed block
# Further hand-off targets, which handoff runs first
HANDOFF_EXTRA := handoff-ir handoff-activity $(if $(filter 1.2 1.3 2.0,$(RELEASE)),handoff-spare) \
  $(if $(filter 1.3 2.0,$(RELEASE)),handoff-compare)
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

.PHONY: handoff-ir handoff-activity handoff-spare

# Spare cluster table: place, cells and clock leaf of each cluster, measured
# on the layout by the own spare check, and at release 1.3 the used and
# unused cells of each cluster
handoff-spare: $(SPARE_CHECK_FLOW)/final.gds scripts/check_spare.py flow/spare_mix.tsv
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/check_spare.py $(SPARE_CHECK_FLOW)/final.def $(SPARE_CHECK_ARGS) \
	  --table $(HANDOFF_DIR)/hogfish_cmr_spare_clusters.tsv $(SPARE_CHECK_EDITS)

# IR maps and node tables at 1.25 times the virus power, with the lane rows,
# from the sign-off command's last whole run
handoff-ir:
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT) --out $(HANDOFF_DIR)/ir --sources $(POWER_SOURCES) --tables
	$(PYTHON) scripts/hotspots.py $(SIGNOFF_OUT) --def $(LAYOUT_DIR)/final.def --csv $(HANDOFF_DIR)/ir/lanes.csv \
	  --rst $(HANDOFF_DIR)/ir/lanes.rst

# The virus run's activity on the routed netlist over its traffic window, built twice and compared
handoff-activity:
	$(PYTHON) scripts/virus_activity.py --netlist $(LAYOUT_DIR)/final.v --signoff $(SIGNOFF_OUT) \
	  --window-power $(CHECKS_DIR)/power_virus --work build/handoff_work/activity --out $(HANDOFF_DIR)/activity --repeat

# Release 1.3 against release 1.2: the abstract byte for byte, each timing
# view arc by arc with its port slack, and the list of changed masks
.PHONY: handoff-compare handoff-base
ifeq ($(RELEASE),1.3)
HANDOFF_BASE_DIR := build/handoff_spare
HANDOFF_BASE_FILES = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_BASE_DIR)/%,$(HANDOFF_DIR)/hogfish_cmr.lef $(HANDOFF_VIEWS))

# Build the release 1.2 abstract and views
# The pattern rules follow HANDOFF_DIR and the layout of the release in hand,
# so a make of release 1.2 builds them and judges whether they are current.
handoff-base:
	$(MAKE) RELEASE=1.2 HANDOFF_DIR=$(HANDOFF_BASE_DIR) $(HANDOFF_BASE_FILES)

handoff-compare: $(HANDOFF_DIR)/hogfish_cmr.lef $(HANDOFF_VIEWS) handoff-base $(LAYOUT_DIR)/final.gds \
  scripts/check_handoff.py scripts/check_masks.py $(ECO2_DIGESTS)
	cmp $(HANDOFF_BASE_DIR)/hogfish_cmr.lef $(HANDOFF_DIR)/hogfish_cmr.lef
	@echo "handoff-compare: $(HANDOFF_DIR)/hogfish_cmr.lef is byte for byte release 1.2's"
	@failed=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/check_handoff.py compare $(HANDOFF_BASE_DIR)/hogfish_cmr_$${mode}_$$corner.lib \
	    $(HANDOFF_DIR)/hogfish_cmr_$${mode}_$$corner.lib --reports $(HANDOFF_BASE_DIR)/reports $(HANDOFF_DIR)/reports \
	    || failed=1; \
	done; done; exit $$failed
	$(PYTHON) scripts/check_masks.py masks --gds $(LAYOUT_DIR)/final.gds $(MASK_LAYERS) --digests $(ECO2_DIGESTS) \
	  | tee $(HANDOFF_DIR)/hogfish_cmr_masks.txt; test $${PIPESTATUS[0]} -eq 0
else ifeq ($(RELEASE),2.0)
HANDOFF_BASE_DIR := build/handoff_eco2

# Build the release 1.3 abstract
handoff-base:
	$(MAKE) RELEASE=1.3 HANDOFF_DIR=$(HANDOFF_BASE_DIR) $(HANDOFF_BASE_DIR)/hogfish_cmr.lef

# The grade's abstract must have release 1.3's outline and pins, so that it
# takes the same slot
handoff-compare: $(HANDOFF_DIR)/hogfish_cmr.lef handoff-base scripts/check_handoff.py
	$(PYTHON) scripts/check_handoff.py abstract $(HANDOFF_BASE_DIR)/hogfish_cmr.lef $(HANDOFF_DIR)/hogfish_cmr.lef
else
handoff-compare:
	@echo "handoff-compare: compares release 1.3 with release 1.2 or the grade with release 1.3;" \
	  "run it with RELEASE=1.3 or RELEASE=2.0"; exit 1
endif

# Release 2.0, the 1.5 GHz grade
# Synthesis of the release 1.3 patched copy against the grade's constraints
.PHONY: grade grade-synth grade-place grade-route
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(ECO2_STAMP) tools/synth.tcl $(GRADE_SDC)
	$(call run_synthesis_in,$(ECO2_SRC),$(GRADE_SYNTH_DIR),SYNTH_SDC=$(abspath $(GRADE_SDC)))
	$(PYTHON) scripts/cell_summary.py $(GRADE_NETLIST) --out $(GRADE_SYNTH_DIR)/cells.rpt

# The stages of release 1.0 in the grade's folder, with its netlist and
# constraints, and the pins copied from the placed release 1.0 layout
$(GRADE_FLOW_DIR)/1_floorplan.def: $(GRADE_NETLIST) $(FLOW_SCRIPTS) flow/grade_pins.tcl $(GRADE_SDC) $(GRADE_PINS_DEF)
	$(call run_stage_in,$(GRADE_FLOW_DIR),floorplan,1_floorplan,,$(GRADE_VARS))

grade-place: $(GRADE_FLOW_DIR)/2_place.def

$(GRADE_FLOW_DIR)/2_place.def: $(GRADE_FLOW_DIR)/1_floorplan.def $(FLOW_SCRIPTS) flow/grade_pins.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),place,2_place,$(GRADE_FLOW_DIR)/1_floorplan.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/3_scan.def: $(GRADE_FLOW_DIR)/2_place.def flow/scan.tcl flow/settings.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),scan,3_scan,$(GRADE_FLOW_DIR)/2_place.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/4_cts.def: $(GRADE_FLOW_DIR)/3_scan.def flow/cts.tcl flow/port_buffers.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),cts,4_cts,$(GRADE_FLOW_DIR)/3_scan.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/5_1_groute.def: $(GRADE_FLOW_DIR)/4_cts.def flow/global_route.tcl flow/corners.tcl \
  flow/settings.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),global_route,5_1_groute,$(GRADE_FLOW_DIR)/4_cts.odb,$(GRADE_VARS))

grade-route: $(GRADE_FLOW_DIR)/5_2_eco.def

$(GRADE_FLOW_DIR)/5_route.def: $(GRADE_FLOW_DIR)/5_1_groute.def flow/route.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),route,5_route,$(GRADE_FLOW_DIR)/5_1_groute.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/5_2_eco.def: $(GRADE_FLOW_DIR)/5_route.def flow/eco.tcl flow/route_summary.tcl flow/corners.tcl \
  flow/settings.tcl tools/router_hooks.tcl $(GRADE_SDC) constraints/capture.sdc
	$(call run_stage_in,$(GRADE_FLOW_DIR),eco,5_2_eco,$(GRADE_FLOW_DIR)/5_route.odb,$(GRADE_VARS))

# The scan enable's slew, which no mode times, repaired with the enable free
$(GRADE_FLOW_DIR)/5_3_enable.def: $(GRADE_FLOW_DIR)/5_2_eco.def flow/grade_enable.tcl flow/route_summary.tcl \
  flow/corners.tcl flow/settings.tcl tools/router_hooks.tcl tools/eco_hooks.tcl $(GRADE_SDC)
	$(call run_stage_in,$(GRADE_FLOW_DIR),grade_enable,5_3_enable,$(GRADE_FLOW_DIR)/5_2_eco.odb,$(GRADE_VARS))

$(GRADE_FLOW_DIR)/final.gds: $(GRADE_FLOW_DIR)/5_3_enable.def flow/finish.tcl flow/merge_gds.py flow/corners.tcl \
  flow/settings.tcl
	$(call run_stage_in,$(GRADE_FLOW_DIR),finish,final,$(GRADE_FLOW_DIR)/5_3_enable.odb,$(GRADE_VARS))
	$(call run_gds_merge,$(GRADE_FLOW_DIR))

# The release 1.2 spare clusters, planned on the grade's filled layout and
# placed, tied, clocked and routed by the release 1.2 stage, then filled again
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

# The grade's layout and its routed timing in every mode
grade: $(GRADE_SPARE_DIR)/final.gds
	$(MAKE) --no-print-directory timing RELEASE=2.0
