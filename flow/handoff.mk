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

# The hand-off views as the modem top reads them: the abstract in a test floorplan, the models at every corner in a
# wrapper, and the models' port arcs against the block's own netlist
integrator-check: views
	bash scripts/integrator_check.sh --handoff $(HANDOFF_OUT) --out $(INTEGRATOR_CHECK_OUT)

# Expect the check to pass on the hand-off views and to fail on each broken copy for its own reason
INTEGRATOR_TEST_PIN = dec_ready
integrator_test_copy = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(HANDOFF_OUT))/* $(1)/ && rm $(1)/$(2) && \
  cp $(HANDOFF_OUT)/$(2) $(1)/$(2)

integrator-check-test: views
	@test -s $(HANDOFF_OUT)/MANIFEST || { echo "integrator-check-test: run make handoff first"; exit 1; }
	rm -rf $(INTEGRATOR_CHECK_TEST) && mkdir -p $(INTEGRATOR_CHECK_TEST)
	@echo "integrator-check-test: the hand-off views (must pass)"
	bash scripts/integrator_check.sh --handoff $(HANDOFF_OUT) --out $(INTEGRATOR_CHECK_TEST)/good \
	  > $(INTEGRATOR_CHECK_TEST)/good.log 2>&1 || { tail -n 20 $(INTEGRATOR_CHECK_TEST)/good.log; exit 1; }
	grep "^integrator check: PASS" $(INTEGRATOR_CHECK_TEST)/good.log
	@echo "integrator-check-test: an abstract without pin $(INTEGRATOR_TEST_PIN) (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/lef,demod_top.lef)
	awk '/^  PIN $(INTEGRATOR_TEST_PIN)$$/ {skip = 1} !skip {print} /^  END $(INTEGRATOR_TEST_PIN)$$/ {skip = 0}' \
	  $(HANDOFF_OUT)/demod_top.lef > $(INTEGRATOR_CHECK_TEST)/lef/demod_top.lef
	! cmp -s $(HANDOFF_OUT)/demod_top.lef $(INTEGRATOR_CHECK_TEST)/lef/demod_top.lef
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/lef --parts floorplan \
	     --out $(INTEGRATOR_CHECK_TEST)/lef.out > $(INTEGRATOR_CHECK_TEST)/lef.log 2>&1; then \
	  echo "FAIL: the integrator check passed an abstract without pin $(INTEGRATOR_TEST_PIN)"; exit 1; fi
	grep "have no pin in the abstract: $(INTEGRATOR_TEST_PIN)" $(INTEGRATOR_CHECK_TEST)/lef.log
	@echo "integrator-check-test: constraints that name a missing port (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/port,demod_top.func.sdc)
	cat tests/integrator/missing_port.sdc >> $(INTEGRATOR_CHECK_TEST)/port/demod_top.func.sdc
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/port --parts liberty \
	     --out $(INTEGRATOR_CHECK_TEST)/port.out > $(INTEGRATOR_CHECK_TEST)/port.log 2>&1; then \
	  echo "FAIL: the integrator check passed constraints that name a missing port"; exit 1; fi
	grep "port 'dec_abort' not found" $(INTEGRATOR_CHECK_TEST)/port.log
	@echo "integrator-check-test: constraints without the decoder stream's output delays (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/endpoint,demod_top.func.sdc)
	grep -v '^set_output_delay .*dec_valid' $(HANDOFF_OUT)/demod_top.func.sdc > $(INTEGRATOR_CHECK_TEST)/endpoint/demod_top.func.sdc
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/endpoint --parts liberty \
	     --out $(INTEGRATOR_CHECK_TEST)/endpoint.out > $(INTEGRATOR_CHECK_TEST)/endpoint.log 2>&1; then \
	  echo "FAIL: the integrator check passed unconstrained outputs"; exit 1; fi
	grep "unconstrained endpoint" $(INTEGRATOR_CHECK_TEST)/endpoint.log
	@echo "integrator-check-test: PASS"
