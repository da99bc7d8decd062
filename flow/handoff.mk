# Hand-off views and the integrator's read check

HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_CARRIER_RESULTS ?= $(CARRIER_FINAL)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS = 6
INTEGRATOR_CHECK_OUT ?= $(BUILD)/integrator_check
INTEGRATOR_CHECK_TEST = $(BUILD)/integrator_check_test

.PHONY: handoff handoff-check-test integrator-check integrator-check-test

# Both levels' views from their final layouts, written afresh each time
handoff: views
	bash scripts/handoff/handoff.sh --top-results $(HANDOFF_TOP_RESULTS) --carrier-results $(HANDOFF_CARRIER_RESULTS) \
	  --out $(HANDOFF_OUT) --threads $(HANDOFF_THREADS)

INTEGRATOR_MODELS ?= $(HANDOFF_OUT)
INTEGRATOR_CHECK_THREADS ?= 4

# The hand-off views as the modem top reads them: the abstract in a test floorplan, the model pairs at every corner
# in a wrapper, and the pairs' port arcs against the block's own netlist in the same wrapper
integrator-check: views
	bash scripts/integrator_check.sh --handoff $(HANDOFF_OUT) --models $(INTEGRATOR_MODELS) --out $(INTEGRATOR_CHECK_OUT) \
	  --threads $(INTEGRATOR_CHECK_THREADS)

# Expect the check to pass on the hand-off views and to fail on each broken copy for its own reason
INTEGRATOR_TEST_PIN = dec_ready
integrator_test_copy = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(HANDOFF_OUT))/* $(1)/ && rm $(1)/$(2) && \
  cp $(HANDOFF_OUT)/$(2) $(1)/$(2)

integrator-check-test: views
	@test -s $(HANDOFF_OUT)/MANIFEST || { echo "integrator-check-test: run make handoff first"; exit 1; }
	rm -rf $(INTEGRATOR_CHECK_TEST) && mkdir -p $(INTEGRATOR_CHECK_TEST)
	@echo "integrator-check-test: the hand-off views (must pass)"
# A failure here is the check's own miss. It is reported at the end, and the bad inputs are still tried.
	@if bash scripts/integrator_check.sh --handoff $(HANDOFF_OUT) --models $(INTEGRATOR_MODELS) --out $(INTEGRATOR_CHECK_TEST)/good \
	     --threads $(INTEGRATOR_CHECK_THREADS) > $(INTEGRATOR_CHECK_TEST)/good.log 2>&1 \
	     && grep -q "^integrator check: PASS" $(INTEGRATOR_CHECK_TEST)/good.log; then \
	  echo "ok: the hand-off views pass"; \
	else \
	  grep -E "^integrator check: (.*beyond the bounds|FAIL)" $(INTEGRATOR_CHECK_TEST)/good.log | tail -n 3; \
	  test -s $(INTEGRATOR_CHECK_TEST)/good/compare_summary.txt || { tail -n 20 $(INTEGRATOR_CHECK_TEST)/good.log; exit 1; }; \
	  touch $(INTEGRATOR_CHECK_TEST)/good.failed; \
	fi
	@echo "integrator-check-test: the pair with its arc nearest the optimistic bound moved 0.02 ns toward it (must fail)"
	$(PYTHON) tests/integrator/move_arc.py move --compare $(INTEGRATOR_CHECK_TEST)/good --models $(INTEGRATOR_MODELS) \
	  --shift 0.02 --out $(INTEGRATOR_CHECK_TEST)/moved
	@if bash scripts/integrator_check.sh --handoff $(HANDOFF_OUT) --models $(INTEGRATOR_CHECK_TEST)/moved \
	     --parts "liberty compare" --corners $$(cut -d ' ' -f 1 $(INTEGRATOR_CHECK_TEST)/moved/moved_arc.txt) \
	     --netlist-tables $(INTEGRATOR_CHECK_TEST)/good --out $(INTEGRATOR_CHECK_TEST)/moved.out \
	     > $(INTEGRATOR_CHECK_TEST)/moved.log 2>&1; then \
	  echo "FAIL: the integrator check passed a model arc moved beyond the optimistic bound"; exit 1; fi
	grep "^integrator check: FAIL" $(INTEGRATOR_CHECK_TEST)/moved.log
	$(PYTHON) tests/integrator/move_arc.py verify --moved $(INTEGRATOR_CHECK_TEST)/moved --result $(INTEGRATOR_CHECK_TEST)/moved.out \
	  --good $(INTEGRATOR_CHECK_TEST)/good
	@echo "integrator-check-test: an abstract without pin $(INTEGRATOR_TEST_PIN) (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/lef,demod_top.lef)
	awk '/^  PIN $(INTEGRATOR_TEST_PIN)$$/ {skip = 1} !skip {print} /^  END $(INTEGRATOR_TEST_PIN)$$/ {skip = 0}' \
	  $(HANDOFF_OUT)/demod_top.lef > $(INTEGRATOR_CHECK_TEST)/lef/demod_top.lef
	! cmp -s $(HANDOFF_OUT)/demod_top.lef $(INTEGRATOR_CHECK_TEST)/lef/demod_top.lef
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/lef --models $(INTEGRATOR_MODELS) --parts floorplan \
	     --out $(INTEGRATOR_CHECK_TEST)/lef.out > $(INTEGRATOR_CHECK_TEST)/lef.log 2>&1; then \
	  echo "FAIL: the integrator check passed an abstract without pin $(INTEGRATOR_TEST_PIN)"; exit 1; fi
	grep "have no pin in the abstract: $(INTEGRATOR_TEST_PIN)" $(INTEGRATOR_CHECK_TEST)/lef.log
	@echo "integrator-check-test: constraints that name a missing port (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/port,demod_top.func.sdc)
	cat tests/integrator/missing_port.sdc >> $(INTEGRATOR_CHECK_TEST)/port/demod_top.func.sdc
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/port --models $(INTEGRATOR_MODELS) --parts liberty \
	     --out $(INTEGRATOR_CHECK_TEST)/port.out > $(INTEGRATOR_CHECK_TEST)/port.log 2>&1; then \
	  echo "FAIL: the integrator check passed constraints that name a missing port"; exit 1; fi
	grep "port 'dec_abort' not found" $(INTEGRATOR_CHECK_TEST)/port.log
	@echo "integrator-check-test: constraints without the decoder stream's output delays (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/endpoint,demod_top.func.sdc)
	grep -v '^set_output_delay .*dec_valid' $(HANDOFF_OUT)/demod_top.func.sdc > $(INTEGRATOR_CHECK_TEST)/endpoint/demod_top.func.sdc
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/endpoint --models $(INTEGRATOR_MODELS) --parts liberty \
	     --out $(INTEGRATOR_CHECK_TEST)/endpoint.out > $(INTEGRATOR_CHECK_TEST)/endpoint.log 2>&1; then \
	  echo "FAIL: the integrator check passed unconstrained outputs"; exit 1; fi
	grep "unconstrained endpoint" $(INTEGRATOR_CHECK_TEST)/endpoint.log
	@echo "integrator-check-test: the abstract as write_abstract_lef wrote it, with the keep-out closed (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/closed,demod_top.lef)
	cp $(HANDOFF_OUT)/logs/demod_top.abstract.lef $(INTEGRATOR_CHECK_TEST)/closed/demod_top.lef
	! cmp -s $(HANDOFF_OUT)/demod_top.lef $(INTEGRATOR_CHECK_TEST)/closed/demod_top.lef
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/closed --models $(INTEGRATOR_MODELS) --parts floorplan \
	     --out $(INTEGRATOR_CHECK_TEST)/closed.out > $(INTEGRATOR_CHECK_TEST)/closed.log 2>&1; then \
	  echo "FAIL: the integrator check passed an abstract that closes the keep-out"; exit 1; fi
	grep "keepout_probe overlaps demod_top's obstructions" $(INTEGRATOR_CHECK_TEST)/closed.log
	@if [ -e $(INTEGRATOR_CHECK_TEST)/good.failed ]; then \
	  echo "integrator-check-test: FAIL: every bad input failed as it must, but the hand-off views fail the check"; exit 1; fi
	@echo "integrator-check-test: PASS"

# Expect every reader to time a model pair's clock-to-output arcs from its early file for minimum and its late file
# for maximum, and to fail once the early file is a renamed copy of the late one
MODEL_PAIR_TEST ?= $(BUILD)/model_pair_test
MODEL_PAIR_MODELS ?= $(HANDOFF_OUT)
MODEL_PAIR_LEVEL ?= carrier_demod
MODEL_PAIR_CORNER ?= typ
MODEL_PAIR_READERS = sta:read_liberty sta:define_scene openroad:read_liberty openroad:define_scene
model_pair = $(MODEL_PAIR_MODELS)/$(MODEL_PAIR_LEVEL)_$(MODEL_PAIR_CORNER)_$(1).lib

.PHONY: model-pair-test
model-pair-test:
	rm -rf $(MODEL_PAIR_TEST) && mkdir -p $(MODEL_PAIR_TEST)/dropped
	{ echo "/* $(notdir $(call model_pair,late)) renamed as the early file by make model-pair-test */"; \
	  sed 's/^library ($(MODEL_PAIR_LEVEL)_$(MODEL_PAIR_CORNER)_late)/library ($(MODEL_PAIR_LEVEL)_$(MODEL_PAIR_CORNER)_early)/' \
	  $(call model_pair,late); } > $(MODEL_PAIR_TEST)/dropped/$(notdir $(call model_pair,early))
	grep -q '^library ($(MODEL_PAIR_LEVEL)_$(MODEL_PAIR_CORNER)_early)' $(MODEL_PAIR_TEST)/dropped/$(notdir $(call model_pair,early))
	@for reader in $(MODEL_PAIR_READERS); do \
	  tool=$${reader%%:*}; command=$${reader#*:}; \
	  for case in pair dropped; do \
	    log=$(MODEL_PAIR_TEST)/$$tool.$$command.$$case.log; mkdir -p $(MODEL_PAIR_TEST)/$$tool.$$command.$$case; \
	    early=$(call model_pair,early); [ $$case = pair ] || early=$(MODEL_PAIR_TEST)/dropped/$(notdir $(call model_pair,early)); \
	    if [ $$case = pair ]; then echo "model-pair-test: $$tool $$command on the pair (must pass)"; \
	    else echo "model-pair-test: $$tool $$command with a copy of the late file as the early one (must fail)"; fi; \
	    status=0; \
	    PAIR_READER=$$command PAIR_EARLY=$$early PAIR_LATE=$(call model_pair,late) \
	      PAIR_EXPECT_EARLY=$(call model_pair,early) PAIR_EXPECT_LATE=$(call model_pair,late) \
	      PAIR_LEF="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(HANDOFF_OUT)/$(MODEL_PAIR_LEVEL).lef" \
	      PAIR_OUT=$(MODEL_PAIR_TEST)/$$tool.$$command.$$case \
	      timeout 300 $$tool -no_init -no_splash -threads 1 -exit scripts/handoff/pair_read.tcl > $$log 2>&1 || status=$$?; \
	    grep '^pair read ' $$log | tail -n 2; \
	    if [ $$case = pair ]; then \
	      [ $$status -eq 0 ] && grep -q "^pair read $$tool $$command: PASS" $$log \
	        || { tail -n 15 $$log; echo "FAIL: $$tool $$command did not pass on the pair, see $$log"; exit 1; }; \
	    else \
	      [ $$status -ne 0 ] || { echo "FAIL: $$tool $$command passed a pair without its early arcs"; exit 1; }; \
	      grep -q "min arrival .* expected 0.95 x early" $$log \
	        || { tail -n 15 $$log; echo "FAIL: $$tool $$command failed for another reason than the early arcs"; exit 1; }; \
	    fi; \
	  done; \
	done
	@echo "model-pair-test: PASS"

# Expect the hand-off's own checks to fail on broken inputs: a reference pin that is no register clock pin, the two
# levels' GDS swapped, a closed keep-out in the abstract, and a keep-out that misses the layout's
HANDOFF_CHECK_TEST = $(BUILD)/handoff_check_test
HANDOFF_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_LEF_CHECK = --abstract $(HANDOFF_OUT)/logs/demod_top.abstract.lef --gds $(HANDOFF_OUT)/demod_top.gds \
  --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

handoff-check-test: views
	@test -s $(HANDOFF_OUT)/MANIFEST || { echo "handoff-check-test: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_CHECK_TEST) && mkdir -p $(HANDOFF_CHECK_TEST)
	@echo "handoff-check-test: a reference pin on a register output (must fail)"
	sed 's|-reference_pin \[get_pins {\([^}]*\)/CLK}\]|-reference_pin [get_pins {\1/Q}]|' $(HANDOFF_OUT)/carrier_demod.func.sdc \
	  > $(HANDOFF_CHECK_TEST)/carrier_demod.func.sdc
	@if HANDOFF_LIBERTY="$(BUILD)/views/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)" \
	     HANDOFF_NETLIST=$(HANDOFF_OUT)/carrier_demod.v HANDOFF_DESIGN=carrier_demod HANDOFF_SDC=$(HANDOFF_CHECK_TEST)/carrier_demod.func.sdc \
	     sta -no_init -no_splash -threads 1 -exit scripts/handoff/sdc_check.tcl > $(HANDOFF_CHECK_TEST)/sdc.log 2>&1; then \
	  echo "FAIL: the SDC check passed a reference pin on a register output"; exit 1; fi
	grep "is no register clock pin" $(HANDOFF_CHECK_TEST)/sdc.log
	@echo "handoff-check-test: the partition's GDS given as the top's (must fail)"
	@if $(PYTHON_EXE) scripts/handoff/check_gds.py --top $(HANDOFF_OUT)/carrier_demod.gds --partition $(HANDOFF_OUT)/demod_top.gds \
	     --sram $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds $(HANDOFF_SRAMS) > $(HANDOFF_CHECK_TEST)/gds.log 2>&1; then \
	  echo "FAIL: the GDS check passed swapped streams"; exit 1; fi
	grep "expected demod_top alone" $(HANDOFF_CHECK_TEST)/gds.log
	@echo "handoff-check-test: the abstract as write_abstract_lef wrote it, with the keep-out closed (must fail)"
	@if $(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_LEF_CHECK) --lef $(HANDOFF_OUT)/logs/demod_top.abstract.lef \
	     --keepout $(HANDOFF_OUT)/logs/demod_top.keepout > $(HANDOFF_CHECK_TEST)/lef.log 2>&1; then \
	  echo "FAIL: the abstract check passed a closed keep-out"; exit 1; fi
	grep "the obstructions differ from the outline less the keep-out" $(HANDOFF_CHECK_TEST)/lef.log
# The list must name shapes that the stream holds inside the keep-out: the top's row under it is empty, so only its
# TopMetal2 straps are there, and the bad list leaves them out
	@echo "handoff-check-test: a keep-out list without the TopMetal2 straps that the stream holds (must fail)"
	@grep -q '^TopMetal2 ' $(HANDOFF_OUT)/logs/demod_top.keepout || { echo "FAIL: the keep-out list names no TopMetal2 strap"; exit 1; }
	grep -v '^TopMetal2 ' $(HANDOFF_OUT)/logs/demod_top.keepout > $(HANDOFF_CHECK_TEST)/straps.keepout
	@if $(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_LEF_CHECK) --lef $(HANDOFF_OUT)/demod_top.lef \
	     --keepout $(HANDOFF_CHECK_TEST)/straps.keepout > $(HANDOFF_CHECK_TEST)/straps.log 2>&1; then \
	  echo "FAIL: the abstract check passed a keep-out list that misses the stream's straps"; exit 1; fi
	grep "shapes inside the keep-out differ from the stream's on TopMetal2" $(HANDOFF_CHECK_TEST)/straps.log
	@echo "handoff-check-test: a keep-out lower and wider than the layout's, over cells and wires (must fail)"
	@if openroad -python -no_init -no_splash -threads 1 -exit scripts/handoff/keepout.py $(HANDOFF_TOP_RESULTS)/6_final.odb \
	     --fraction-x 0.80 --fraction-y 0.75 --out $(HANDOFF_CHECK_TEST)/wide.keepout > $(HANDOFF_CHECK_TEST)/keepout.log 2>&1; then \
	  echo "FAIL: the keep-out check passed a keep-out over cells"; exit 1; fi
	grep "no hard placement blockage at the keep-out" $(HANDOFF_CHECK_TEST)/keepout.log
	grep "cells or shapes in the keep-out below TopMetal2" $(HANDOFF_CHECK_TEST)/keepout.log
	@echo "handoff-check-test: PASS"
