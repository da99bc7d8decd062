# Acerola-DEMOD build

SHELL        := /bin/bash
PYTHON       ?= /usr/bin/python3
JOBS         ?= 8
SIGNOFF      ?= signoff
BUILD        := build

.PHONY: all test ci views cases cases-check model-test bench bench-carrier bench-top mutants mutants-carrier mutants-top \
        coverage early early-carrier early-top banned-check-test floorplan-check clean

all: test

# Views

views: $(BUILD)/views/.done

$(BUILD)/views/.done: scripts/restricted_views.py scripts/banned_cells.txt
	$(PYTHON) scripts/restricted_views.py --out $(BUILD)/views
	touch $@

# Model and cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Regenerate the cases elsewhere and compare them with the committed ones
cases-check:
	rm -rf $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases-check
	diff -r $(BUILD)/cases-check/carrier tests/cases/carrier
	diff -r $(BUILD)/cases-check/top tests/cases/top
	@echo "ok: committed cases equal the generator's output"

model-test:
	$(PYTHON) model/test_model.py

# Function checks

bench: bench-carrier bench-top

bench-carrier:
	$(SIGNOFF) run signoff/carrier_demod.toml --only lock,design,bench --out $(BUILD)/signoff/carrier_demod.bench -j $(JOBS)

bench-top:
	$(SIGNOFF) run signoff/demod_top.toml --only lock,design,bench --out $(BUILD)/signoff/demod_top.bench -j $(JOBS)

mutants: mutants-carrier mutants-top

mutants-carrier:
	$(SIGNOFF) run signoff/carrier_demod.toml --only mutants,coverage --out $(BUILD)/signoff/carrier_demod.mutants -j $(JOBS)

mutants-top:
	$(SIGNOFF) run signoff/demod_top.toml --only mutants,coverage --out $(BUILD)/signoff/demod_top.mutants -j $(JOBS)

# Constraints and taps before routing: the partition on its global placement, the top on its synthesized netlist
early: early-carrier early-top

early-carrier: flow-ci
	$(SIGNOFF) run signoff/carrier_demod.toml --early $(BUILD)/carrier_demod/results/ihp-sg13g2/carrier_demod/base/3_3_place_gp.odb \
	  --out $(BUILD)/signoff/carrier_demod.early -j $(JOBS)

early-top: demod_top-synth
	$(SIGNOFF) run signoff/demod_top.toml --early $(BUILD)/demod_top/results/ihp-sg13g2/demod_top/base/1_2_yosys.v \
	  --out $(BUILD)/signoff/demod_top.early -j $(JOBS)

# Own checks

banned-check-test:
	@echo "banned-cell check on a netlist with a banned cell (must fail)"
	@if $(PYTHON) scripts/check_banned_cells.py tests/cases/banned_cell_netlist.v; then \
	  echo "FAIL: banned-cell check passed a netlist with a banned cell"; exit 1; \
	else echo "ok: banned-cell check failed as it must"; fi

include flow/flow.mk
include flow/handoff.mk
include tests/four_state/four_state.mk
include tests/energy_sum/energy_sum.mk
include tests/flat_timing/flat_timing.mk
include tests/scan_shift/scan_shift.mk
include tests/ir_share/ir_share.mk
include tests/antenna_strict/antenna_strict.mk
include tests/cell_table/cell_table.mk
include tests/compare_views/compare_views.mk

# Placements, pin spans, straps and clock gates of both final layouts, for the integration notes
.PHONY: layout-figures
layout-figures:
	mkdir -p $(BUILD)/layout-figures
	for level in carrier_demod demod_top; do \
	  LAYOUT_ODB=$(BUILD)/$$level/results/ihp-sg13g2/$$level/eco/6_final.odb \
	    openroad -exit -no_init -no_splash scripts/layout_figures.tcl > $(BUILD)/layout-figures/$$level.txt || exit 1; \
	  echo "layout figures of $$level in $(BUILD)/layout-figures/$$level.txt"; \
	done

# Everything that CI runs, in order of cost
ci: views banned-check-test model-test cases-check energy-sum-test bench early four-state
	$(MAKE) -j 2 mutants-carrier mutants-top JOBS=7
	@echo "ci: all steps passed"

test: ci

# Every level from its sources to GDS, both sign-off runs and every project check, one result line each
.PHONY: signoff
signoff: views
	bash scripts/make_signoff.sh

# The same, with the release bars of both levels in place of their sign-off runs: they compare every figure with the
# committed record in runs/signoff.csv, which they do not write
.PHONY: release
release: views
	SIGNOFF_RELEASE=1 bash scripts/make_signoff.sh

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/carrier_demod $(BUILD)/demod_top
