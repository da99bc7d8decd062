# Stricter antenna deck on both final GDS

ANTENNA_STRICT_OUT = $(BUILD)/antenna_strict
ANTENNA_STRICT_TEST = $(BUILD)/antenna_strict_test

.PHONY: antenna-strict-carrier antenna-strict-top antenna-strict-test

antenna-strict-carrier:
	bash scripts/antenna_strict.sh $(CARRIER_FINAL)/6_final.gds carrier_demod $(ANTENNA_STRICT_OUT)/carrier_demod

antenna-strict-top:
	bash scripts/antenna_strict.sh $(TOP_FINAL)/6_final.gds demod_top $(ANTENNA_STRICT_OUT)/demod_top

# Write a marker database of one marker and judge it: at ratio 250, under an unknown rule, and with an unreadable
# value, each must fail; at ratio 150 it must pass
antenna_marker = printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' '<items>' '<item>' \
  "<category>'$(1)'</category>" '<values>' '<value>polygon: (1,1;1,2;2,2;2,1)</value>' \
  '<value>[\#m2_ratio] float: $(2)</value>' '<value>[\#has_diode] float: 0</value>' '</values>' '</item>' '</items>' \
  '</report-database>' > $(3)

antenna-strict-test:
	rm -rf $(ANTENNA_STRICT_TEST) && mkdir -p $(ANTENNA_STRICT_TEST)
	@echo "antenna-strict-test: one marker at ratio 250 (must fail)"
	$(call antenna_marker,Ant.b_Metal2,250.0,$(ANTENNA_STRICT_TEST)/high.lyrdb)
	@if $(PYTHON) scripts/antenna_strict.py $(ANTENNA_STRICT_TEST)/high.lyrdb > $(ANTENNA_STRICT_TEST)/high.log 2>&1; then \
	  cat $(ANTENNA_STRICT_TEST)/high.log; echo "FAIL: a ratio of 250 passed"; exit 1; fi
	grep "1 markers above 220" $(ANTENNA_STRICT_TEST)/high.log
	@echo "antenna-strict-test: a marker of another rule (must fail)"
	$(call antenna_marker,Ant.c,10.0,$(ANTENNA_STRICT_TEST)/rule.lyrdb)
	@if $(PYTHON) scripts/antenna_strict.py $(ANTENNA_STRICT_TEST)/rule.lyrdb > $(ANTENNA_STRICT_TEST)/rule.log 2>&1; then \
	  echo "FAIL: a marker of an unjudged rule passed"; exit 1; fi
	grep "which this check does not judge" $(ANTENNA_STRICT_TEST)/rule.log
	@echo "antenna-strict-test: an unreadable ratio (must fail)"
	$(call antenna_marker,Ant.b_Metal2,high,$(ANTENNA_STRICT_TEST)/value.lyrdb)
	@if $(PYTHON) scripts/antenna_strict.py $(ANTENNA_STRICT_TEST)/value.lyrdb > $(ANTENNA_STRICT_TEST)/value.log 2>&1; then \
	  echo "FAIL: an unreadable ratio passed"; exit 1; fi
	grep "unparsed value" $(ANTENNA_STRICT_TEST)/value.log
	@echo "antenna-strict-test: one marker at ratio 150 (must pass)"
	$(call antenna_marker,Ant.b_Metal2,150.0,$(ANTENNA_STRICT_TEST)/low.lyrdb)
	$(PYTHON) scripts/antenna_strict.py $(ANTENNA_STRICT_TEST)/low.lyrdb
	@echo "antenna-strict-test: PASS"
