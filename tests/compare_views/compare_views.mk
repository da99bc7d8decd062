# Partition views against flat timing

COMPARE_VIEWS_OUT ?= $(BUILD)/compare-views/run
COMPARE_VIEWS_ARGS ?=
COMPARE_VIEWS_TEST = $(BUILD)/compare-views/test
COMPARE_VIEWS_FAST = fast_1p32V_m40C

.PHONY: compare-views compare-views-test

# The partition's views against flat timing of the last flat-timing run, at the slow, typical and fast corners
compare-views: views
	bash scripts/compare_views.sh --out $(COMPARE_VIEWS_OUT) $(COMPARE_VIEWS_ARGS)

# Compare the fast view of the last compare-views run with its own arcs, then with one arc moved by 0.2 ns, then
# without the view. Only the first may pass. Its reference takes the flat clock insertion but the view's own mean.
compare-views-test:
	@test -s $(COMPARE_VIEWS_OUT)/$(COMPARE_VIEWS_FAST)/view.txt || { echo "compare-views-test: run compare-views first"; exit 1; }
	rm -rf $(COMPARE_VIEWS_TEST)
	mkdir -p $(COMPARE_VIEWS_TEST)/reference/$(COMPARE_VIEWS_FAST) $(COMPARE_VIEWS_TEST)/views $(COMPARE_VIEWS_TEST)/edited \
	  $(COMPARE_VIEWS_TEST)/none
	cp $(COMPARE_VIEWS_OUT)/views/carrier_demod_fast.* $(COMPARE_VIEWS_TEST)/views/
	cp $(COMPARE_VIEWS_TEST)/views/* $(COMPARE_VIEWS_TEST)/edited/
	cp $(COMPARE_VIEWS_OUT)/$(COMPARE_VIEWS_FAST)/view.txt $(COMPARE_VIEWS_TEST)/reference/$(COMPARE_VIEWS_FAST)/flat.txt
	mean=$$(awk '$$2 == "clk_demod" {print $$3}' $(COMPARE_VIEWS_TEST)/views/carrier_demod_fast.clock); \
	awk -v mean=$$mean '$$3 ~ /insertion|registers/ {if ($$3 == "insertion_mean") $$4 = mean; print}' \
	  $(COMPARE_VIEWS_OUT)/$(COMPARE_VIEWS_FAST)/flat.txt >> $(COMPARE_VIEWS_TEST)/reference/$(COMPARE_VIEWS_FAST)/flat.txt
	@echo "compare-views-test: the fast view against its own arcs (must pass)"
	@if ! bash scripts/compare_views.sh --corners $(COMPARE_VIEWS_FAST) --flat-tables $(COMPARE_VIEWS_TEST)/reference \
	     --views $(COMPARE_VIEWS_TEST)/views --out $(COMPARE_VIEWS_TEST)/same > $(COMPARE_VIEWS_TEST)/same.log 2>&1; then \
	  tail -n 5 $(COMPARE_VIEWS_TEST)/same.log; echo "FAIL: the view differs from its own arcs"; exit 1; fi
	@echo "compare-views-test: with the rising setup arc of sb_rd_en 0.2 ns later (must fail)"
	awk '/pin\("sb_rd_en"\)/ {pin = 1} pin && /timing_type : setup_rising/ {arc = 1} \
	  arc && /values\("/ {split($$0, part, "\""); sub(/"[^"]*"/, "\"" sprintf("%.5f", part[2] + 0.2) "\""); arc = 0; pin = 0} {print}' \
	  $(COMPARE_VIEWS_TEST)/views/carrier_demod_fast.lib > $(COMPARE_VIEWS_TEST)/edited/carrier_demod_fast.lib
	@if bash scripts/compare_views.sh --corners $(COMPARE_VIEWS_FAST) --flat-tables $(COMPARE_VIEWS_TEST)/reference \
	     --views $(COMPARE_VIEWS_TEST)/edited --out $(COMPARE_VIEWS_TEST)/moved > $(COMPARE_VIEWS_TEST)/moved.log 2>&1; then \
	  echo "FAIL: a setup arc moved by 0.2 ns passed"; exit 1; fi
	grep -E '^u_car0 +sb_rd_en +setup_rise .* \+0\.200 .*BEYOND' $(COMPARE_VIEWS_TEST)/moved/$(COMPARE_VIEWS_FAST)/pins.txt
	grep "4 differences beyond" $(COMPARE_VIEWS_TEST)/moved.log
	@echo "compare-views-test: without the fast view (must fail)"
	@if bash scripts/compare_views.sh --corners $(COMPARE_VIEWS_FAST) --flat-tables $(COMPARE_VIEWS_TEST)/reference \
	     --views $(COMPARE_VIEWS_TEST)/none --out $(COMPARE_VIEWS_TEST)/missing > $(COMPARE_VIEWS_TEST)/missing.log 2>&1; then \
	  echo "FAIL: the comparison passed without the view"; exit 1; fi
	grep "missing input .*carrier_demod_fast.lib" $(COMPARE_VIEWS_TEST)/missing.log
	@echo "compare-views-test: PASS"
