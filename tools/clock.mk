# Clock report commands

ROUTER ?= laypnr

# Clock arrival at every sink
# $(1) is the mode and $(2) its SDC; the script reads the final database and the extracted parasitics.
define run_clock_report
	MODE=$(1) SDC=$(2) IN_DB=$(LAYOUT_DIR)/final.odb REPORTS=$(LAYOUT_DIR)/reports THREADS=$(THREADS) \
	  $(ROUTER) -threads $(THREADS) -no_splash -exit -log $(LAYOUT_DIR)/clock_$(1).log flow/clock_report.tcl
endef
