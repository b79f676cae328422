# Equivalence of the routed netlist with the RTL

EQUIV_DIR := build/equiv
EQUIV_BUDGET ?= 600
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
  $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_128x64.lib

.PHONY: equivalence

# Synthesize once more, with the inner stages that guide the proof
# Same inputs give the same netlist byte for byte, so the stages fit the
# netlist that the layout started from. The driver checks this and warns.
$(EQUIV_DIR)/synth/hogfish_cmr.v: SYNTH_DIR := $(EQUIV_DIR)/synth
$(EQUIV_DIR)/synth/hogfish_cmr.v: export SYNTH_STAGES := $(EQUIV_DIR)/synth/stages
$(EQUIV_DIR)/synth/hogfish_cmr.v: $(RTL) rtl/files.f $(FLOW_SDC) tools/synth.tcl
	rm -rf $(EQUIV_DIR)/synth
	$(run_synthesis)

# Prove the routed netlist, scan off, against the RTL
equivalence: $(FLOW_DIR)/final.gds $(EQUIV_DIR)/synth/hogfish_cmr.v tools/equivalence.py
	SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(FLOW_DIR)/final.v --stages $(EQUIV_DIR)/synth/stages --synthesized $(NETLIST) \
	  --work $(EQUIV_DIR)/final --files rtl/files.f --top hogfish_cmr --parameter LANES=$(LANES) \
	  $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equivalence-eco1

# Prove the ECO's routed netlist, scan off, against the patched RTL
# The proof runs in the patched copy, whose rtl/files.f names the copy's sources.
equivalence-eco1: $(ECO_FLOW_DIR)/final.gds $(ECO_NETLIST)
	cd $(ECO_SRC) && SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(abspath $(ECO_FLOW_DIR))/final.v --stages $(abspath $(ECO_SYNTH_DIR))/stages \
	  --synthesized $(abspath $(ECO_NETLIST)) --work $(abspath $(ECO_DIR))/equiv --files rtl/files.f \
	  --top hogfish_cmr --parameter LANES=$(LANES) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equivalence-spare

# Prove the spare layout's routed netlist, scan off, against the patched RTL
# Spare cells drive nothing, so the proof is the release 1.1 proof with them in.
equivalence-spare: $(SPARE_FLOW_DIR)/final.gds $(ECO_NETLIST)
	cd $(ECO_SRC) && SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(abspath $(SPARE_FLOW_DIR))/final.v --stages $(abspath $(ECO_SYNTH_DIR))/stages \
	  --synthesized $(abspath $(ECO_NETLIST)) --work $(abspath $(SPARE_DIR))/equiv --files rtl/files.f \
	  --top hogfish_cmr --parameter LANES=$(LANES) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equivalence-eco2

# Prove the metal-only change's routed netlist, scan off, against the release
# 1.3 patched RTL, with the stages of that RTL's synthesis
equivalence-eco2: $(METAL_FLOW_DIR)/final.gds $(ECO2_NETLIST)
	cd $(ECO2_SRC) && SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(abspath $(METAL_FLOW_DIR))/final.v --stages $(abspath $(ECO2_SYNTH_DIR))/stages \
	  --synthesized $(abspath $(ECO2_NETLIST)) --work $(abspath $(ECO2_DIR))/equiv --files rtl/files.f \
	  --top hogfish_cmr --parameter LANES=$(LANES) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equivalence-grade

# Prove the 1.5 GHz grade's routed netlist, spares in and scan off, against
# the release 1.3 patched RTL, with the stages of the grade's own synthesis
equivalence-grade: $(GRADE_SPARE_DIR)/final.gds $(GRADE_NETLIST)
	cd $(ECO2_SRC) && SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(abspath $(GRADE_SPARE_DIR))/final.v --stages $(abspath $(GRADE_SYNTH_DIR))/stages \
	  --synthesized $(abspath $(GRADE_NETLIST)) --work $(abspath $(GRADE_DIR))/equiv --files rtl/files.f \
	  --top hogfish_cmr --parameter LANES=$(LANES) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)
