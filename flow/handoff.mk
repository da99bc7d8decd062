# Hand-off views and the integrator's read check

HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_CARRIER_RESULTS ?= $(CARRIER_FINAL)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_THREADS = 4
INTEGRATOR_CHECK_OUT ?= $(BUILD)/integrator_check
INTEGRATOR_CHECK_TEST = $(BUILD)/integrator_check_test

.PHONY: handoff handoff-check-test integrator-check integrator-check-test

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
	@echo "integrator-check-test: the abstract as write_abstract_lef wrote it, with the keep-out closed (must fail)"
	$(call integrator_test_copy,$(INTEGRATOR_CHECK_TEST)/closed,demod_top.lef)
	cp $(HANDOFF_OUT)/logs/demod_top.abstract.lef $(INTEGRATOR_CHECK_TEST)/closed/demod_top.lef
	! cmp -s $(HANDOFF_OUT)/demod_top.lef $(INTEGRATOR_CHECK_TEST)/closed/demod_top.lef
	@if bash scripts/integrator_check.sh --handoff $(INTEGRATOR_CHECK_TEST)/closed --parts floorplan \
	     --out $(INTEGRATOR_CHECK_TEST)/closed.out > $(INTEGRATOR_CHECK_TEST)/closed.log 2>&1; then \
	  echo "FAIL: the integrator check passed an abstract that closes the keep-out"; exit 1; fi
	grep "keepout_probe overlaps demod_top's obstructions" $(INTEGRATOR_CHECK_TEST)/closed.log
	@echo "integrator-check-test: PASS"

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
# TopMetal2 straps are there (a list without Metal1 lines, the first form of this case, no longer differs)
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
