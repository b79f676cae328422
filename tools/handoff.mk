# Hand-off view commands

ROUTER ?= laypnr
HANDOFF_THREADS ?= 3
HANDOFF_LOGS = $(HANDOFF_DIR)/reports

# Router session with its wall time
# $(1) is the script in flow/, $(2) the log's name and $(3) the environment.
define run_handoff_session
	mkdir -p $(HANDOFF_LOGS)
	start=$$(date +%s); \
	  $(3) IN_DB=$(LAYOUT_DIR)/final.odb THREADS=$(HANDOFF_THREADS) \
	  $(ROUTER) -threads $(HANDOFF_THREADS) -no_splash -exit -log $(HANDOFF_LOGS)/$(2).log flow/$(1).tcl \
	  && echo "handoff: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Abstract and both netlists
define run_handoff_abstract
	$(call run_handoff_session,handoff,abstract,HANDOFF_DIR=$(HANDOFF_DIR))
endef

# Parasitics at corner $(1)
define run_handoff_spef
	$(call run_handoff_session,handoff_spef,spef_$(1),CORNER=$(1) SPEF=$(HANDOFF_DIR)/hogfish_cmr_$(1).spef)
endef

# Liberty view of mode $(1) at corner $(2), from the SDC $(3)
# Each corner gets a router session of its own, because with two corners
# loaded the fast view took the slow corner's minimum period.
define run_handoff_view
	$(call run_handoff_session,handoff_timing,view_$(1)_$(2),MODE=$(1) CORNER=$(2) SDC=$(3) \
	  SPEF=$(HANDOFF_DIR)/hogfish_cmr_$(2).spef REPORTS=$(HANDOFF_LOGS) VIEW=$(HANDOFF_DIR)/hogfish_cmr_$(1)_$(2).lib)
endef

# SDC of mode $(1) from $(2), resolved on the routed block at SS
define run_handoff_sdc
	$(call run_handoff_session,handoff_sdc,sdc_$(1),CORNER=ss SDC=$(2) SPEF=$(HANDOFF_DIR)/hogfish_cmr_ss.spef \
	  OUT_SDC=$(HANDOFF_DIR)/hogfish_cmr_$(1).sdc)
endef
