# Four-state checks

.PHONY: four-state four-state-selftest

four-state:
	bash scripts/four_state.sh

four-state-selftest:
	bash scripts/four_state.sh --selftest
