# Verification targets

.PHONY: four-state

# Four-state run from an unknown start; FOUR_STATE_ARGS adds plusargs. With
# RELEASE=1.1 it runs in the patched copy, on its RTL and bench.
four-state: $(SOURCE_STAMP)
	PERIOD_NS=$(CLOCK_PERIOD_NS) $(SOURCE_ROOT)/tools/four_state.sh $(FOUR_STATE_ARGS)
