# IR-drop share over both levels

IR_SHARE_REPORTS ?= $(BUILD)/signoff/carrier_demod/report.json $(BUILD)/signoff/demod_top/report.json
IR_SHARE_TEST = $(BUILD)/ir_share_test

.PHONY: ir-share ir-share-test

ir-share:
	$(PYTHON) scripts/ir_share.py $(IR_SHARE_REPORTS)

# A limit below the measured sum and a missing report must each fail
ir-share-test:
	rm -rf $(IR_SHARE_TEST) && mkdir -p $(IR_SHARE_TEST)
	@echo "ir-share-test: limit of 0.001% (must fail)"
	@if $(PYTHON) scripts/ir_share.py --limit 0.001 $(IR_SHARE_REPORTS) > $(IR_SHARE_TEST)/limit.log 2>&1; then \
	  cat $(IR_SHARE_TEST)/limit.log; echo "FAIL: ir share passed a limit of 0.001%"; exit 1; fi
	grep "above the limit of 0.001%" $(IR_SHARE_TEST)/limit.log
	@echo "ir-share-test: missing report (must fail)"
	@if $(PYTHON) scripts/ir_share.py $(IR_SHARE_TEST)/missing.json > $(IR_SHARE_TEST)/missing.log 2>&1; then \
	  echo "FAIL: ir share passed without a report"; exit 1; fi
	grep "missing report" $(IR_SHARE_TEST)/missing.log
	@echo "ir-share-test: report without the figure (must fail)"
	echo '{"name": "empty", "figures": {}}' > $(IR_SHARE_TEST)/empty.json
	@if $(PYTHON) scripts/ir_share.py $(IR_SHARE_TEST)/empty.json > $(IR_SHARE_TEST)/empty.log 2>&1; then \
	  echo "FAIL: ir share passed a report without ir_drop_pct"; exit 1; fi
	grep "has no figure ir_drop_pct" $(IR_SHARE_TEST)/empty.log
	@echo "ir-share-test: PASS"
