# Equivalence of the routed netlist with the RTL

EQUIV_DIR := build/equiv
EQUIV_BUDGET ?= 600
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
  $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeram7_128x64.lib

.PHONY: equivalence-grade

# Prove the release's routed netlist, spares in and scan off, against the
# patched RTL, with the stages of the release's own synthesis
equivalence-grade: $(GRADE_SPARE_DIR)/final.gds $(GRADE_NETLIST)
	cd $(ECO2_SRC) && SYNTHESIS="$(SYNTHESIS)" EQUIVALENCE="$(EQUIVALENCE)" $(PYTHON) tools/equivalence.py \
	  --netlist $(abspath $(GRADE_SPARE_DIR))/final.v --stages $(abspath $(GRADE_SYNTH_DIR))/stages \
	  --synthesized $(abspath $(GRADE_NETLIST)) --work $(abspath $(GRADE_DIR))/equiv --files rtl/files.f \
	  --top hogfish_cmr --parameter LANES=$(LANES) $(addprefix --liberty ,$(EQUIV_LIBERTY)) \
	  --clock clk --clock tb_clk --clock tck --constant scan_en=0 --constant scan_mode=0 \
	  --remove-port scan_out --threads $(THREADS) --budget $(EQUIV_BUDGET)
