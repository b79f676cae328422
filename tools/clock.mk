# Clock report commands

ROUTER ?= laypnr

# Clock arrival at every sink
# $(1) is the mode and $(2) its SDC; the script reads the final database and the extracted parasitics.
define run_clock_report
	MODE=$(1) SDC=$(2) IN_DB=$(FLOW_DIR)/final.odb REPORTS=$(FLOW_DIR)/reports THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/clock_$(1).log flow/clock_report.tcl
endef
