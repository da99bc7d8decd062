# Hand-off views and the integrator's read check

HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_CARRIER_RESULTS ?= $(CARRIER_FINAL)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS = 4
INTEGRATOR_CHECK_OUT ?= $(BUILD)/integrator_check
INTEGRATOR_CHECK_TEST = $(BUILD)/integrator_check_test

.PHONY: handoff integrator-check integrator-check-test

# Both levels' views from their final layouts, written afresh each time
handoff: views
	bash scripts/handoff/handoff.sh --top-results $(HANDOFF_TOP_RESULTS) --carrier-results $(HANDOFF_CARRIER_RESULTS) \
	  --out $(HANDOFF_OUT) --threads $(HANDOFF_THREADS)
