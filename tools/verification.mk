# Verification targets

.PHONY: four-state

# Four-state run from an unknown start; FOUR_STATE_ARGS adds plusargs
four-state:
	tools/four_state.sh $(FOUR_STATE_ARGS)
