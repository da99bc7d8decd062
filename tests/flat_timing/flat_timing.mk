# Flat timing and hold-buffer share

FLAT_TIMING_OUT ?= $(BUILD)/flat_timing
FLAT_TIMING_ARGS ?=
FLAT_TIMING_TEST = $(BUILD)/flat_timing_test
FLAT_TOP_PLACED = $(BUILD)/demod_top/results/ihp-sg13g2/demod_top/base/3_place.odb
FLAT_CARRIER_PLACED = $(BUILD)/carrier_demod/results/ihp-sg13g2/carrier_demod/base/3_place.odb

HOLD_SHARE = openroad -python -no_init -no_splash -exit scripts/hold_share.py
HOLD_SHARE_CARRIER_ODB ?= $(BUILD)/carrier_demod/results/ihp-sg13g2/carrier_demod/eco/6_final.odb
HOLD_SHARE_TOP_ODB ?= $(BUILD)/demod_top/results/ihp-sg13g2/demod_top/eco/6_final.odb
HOLD_SHARE_TEST = $(BUILD)/hold_share_test

.PHONY: flat-timing flat-timing-placed flat-timing-test hold-share-carrier hold-share-top hold-share-test

# Both levels' final layouts, flat, in every mode at the slow and fast corners. The netlists are written from the
# databases, since the flow's final netlist leaves out the antenna diodes that the parasitics name. The top's ECO
# runs the same script without grounding the partition's port coupling, as release 1.0 did, so that its clock
# balance input and its layout stay the same.
flat-timing: views
	bash scripts/flat_timing.sh --netlist-from-odb --ground-port-coupling --out $(FLAT_TIMING_OUT) $(FLAT_TIMING_ARGS)

# The placed databases with estimated wires. Before the clock tree their slack means little, but every other step runs.
flat-timing-placed: views
	bash scripts/flat_timing.sh --top-odb $(FLAT_TOP_PLACED) --carrier-odb $(FLAT_CARRIER_PLACED) \
	  --netlist-from-odb --estimate --out $(FLAT_TIMING_OUT) $(FLAT_TIMING_ARGS)

# Break the inputs of the last flat-timing run one at a time, and expect each to fail for its own reason
flat-timing-test:
	@test -d $(FLAT_TIMING_OUT)/parasitics || { echo "flat-timing-test: run flat-timing first"; exit 1; }
	rm -rf $(FLAT_TIMING_TEST) && mkdir -p $(FLAT_TIMING_TEST)/run/parasitics
	cp -P $(FLAT_TIMING_OUT)/parasitics/*.spef $(FLAT_TIMING_TEST)/run/parasitics/
	test ! -d $(FLAT_TIMING_OUT)/netlist || cp -r $(FLAT_TIMING_OUT)/netlist $(FLAT_TIMING_TEST)/run/
	@echo "flat-timing-test: without the partition's slow parasitics (must fail)"
	rm $(FLAT_TIMING_TEST)/run/parasitics/carrier_slow_1p08V_125C.spef
	@if bash scripts/flat_timing.sh --reuse $(FLAT_TIMING_TEST)/run --modes func --corners slow_1p08V_125C \
	     --out $(FLAT_TIMING_TEST)/missing > $(FLAT_TIMING_TEST)/missing.log 2>&1; then \
	  echo "FAIL: flat timing passed without the partition's parasitics"; exit 1; fi
	grep "missing input .*carrier_slow_1p08V_125C.spef" $(FLAT_TIMING_TEST)/missing.log
	@echo "flat-timing-test: with partition parasitics cut after their first net (must fail)"
	awk '/^\*D_NET/ && count++ {exit} {print}' $(FLAT_TIMING_OUT)/parasitics/carrier_slow_1p08V_125C.spef \
	  > $(FLAT_TIMING_TEST)/run/parasitics/carrier_slow_1p08V_125C.spef
	@if bash scripts/flat_timing.sh --reuse $(FLAT_TIMING_TEST)/run --modes func --corners slow_1p08V_125C \
	     --out $(FLAT_TIMING_TEST)/cut > $(FLAT_TIMING_TEST)/cut.log 2>&1; then \
	  echo "FAIL: flat timing passed with the partition's parasitics cut short"; exit 1; fi
	grep "drivers have no parasitics" $(FLAT_TIMING_TEST)/cut.log
	@echo "flat-timing-test: with a margin of 50 ns, beyond any slack of the functional mode (must fail)"
	@if bash scripts/flat_timing.sh --reuse $(FLAT_TIMING_OUT) --modes func --corners slow_1p08V_125C --margin 50 \
	     --out $(FLAT_TIMING_TEST)/margin > $(FLAT_TIMING_TEST)/margin.log 2>&1; then \
	  echo "FAIL: flat timing passed a margin of 50 ns"; exit 1; fi
	grep "setup slack .* is below 50.000 ns" $(FLAT_TIMING_TEST)/margin.log
	@echo "flat-timing-test: with a clock balance limit of 0 ns, which no offset meets (must fail)"
	@if bash scripts/flat_timing.sh --reuse $(FLAT_TIMING_OUT) --modes func --corners fast_1p32V_m40C --balance-limit 0 \
	     --out $(FLAT_TIMING_TEST)/balance > $(FLAT_TIMING_TEST)/balance.log 2>&1; then \
	  echo "FAIL: flat timing passed a clock balance limit of 0 ns"; exit 1; fi
	grep "from the top's mean, beyond 0.000 ns" $(FLAT_TIMING_TEST)/balance.log
	@echo "flat-timing-test: PASS"

hold-share-carrier:
	$(HOLD_SHARE) $(HOLD_SHARE_CARRIER_ODB)

hold-share-top:
	$(HOLD_SHARE) $(HOLD_SHARE_TOP_ODB)

# A limit of zero fails once any hold buffer is found, so this also shows that their names are still recognized
hold-share-test:
	rm -rf $(HOLD_SHARE_TEST) && mkdir -p $(HOLD_SHARE_TEST)
	@echo "hold-share-test: partition at a limit of 0% (must fail)"
	@if $(HOLD_SHARE) --limit 0 $(HOLD_SHARE_CARRIER_ODB) > $(HOLD_SHARE_TEST)/test.log 2>&1; then \
	  cat $(HOLD_SHARE_TEST)/test.log; echo "FAIL: hold share passed at a limit of 0%"; exit 1; fi
	grep "above the limit of 0%" $(HOLD_SHARE_TEST)/test.log
	@echo "hold-share-test: missing database (must fail)"
	@if $(HOLD_SHARE) $(HOLD_SHARE_TEST)/missing.odb > $(HOLD_SHARE_TEST)/test.log 2>&1; then \
	  echo "FAIL: hold share passed without a database"; exit 1; fi
	grep "missing database" $(HOLD_SHARE_TEST)/test.log
	@echo "hold-share-test: PASS"
