# Acerola-DEMOD build

SHELL        := /bin/bash
PYTHON       ?= /usr/bin/python3
JOBS         ?= 8
SIGNOFF      ?= signoff
BUILD        := build

.PHONY: all test ci views cases model-test bench bench-carrier bench-top mutants mutants-carrier mutants-top \
        coverage early early-carrier early-top banned-check-test signoff clean

all: test

# Views

views: $(BUILD)/views/.done

$(BUILD)/views/.done: scripts/restricted_views.py scripts/banned_cells.txt
	$(PYTHON) scripts/restricted_views.py --out $(BUILD)/views
	touch $@

# Model and cases

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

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
	$(SIGNOFF) run signoff/carrier_demod.toml --only mutants --out $(BUILD)/signoff/carrier_demod.mutants -j $(JOBS)

mutants-top:
	$(SIGNOFF) run signoff/demod_top.toml --only mutants --out $(BUILD)/signoff/demod_top.mutants -j $(JOBS)

coverage:
	$(SIGNOFF) run signoff/carrier_demod.toml --only coverage --out $(BUILD)/signoff/carrier_demod.coverage -j $(JOBS)
	$(SIGNOFF) run signoff/demod_top.toml --only coverage --out $(BUILD)/signoff/demod_top.coverage -j $(JOBS)

# Own checks

banned-check-test:
	@echo "banned-cell check on a netlist with a banned cell (must fail)"
	@if $(PYTHON) scripts/check_banned_cells.py tests/cases/banned_cell_netlist.v; then \
	  echo "FAIL: banned-cell check passed a netlist with a banned cell"; exit 1; \
	else echo "ok: banned-cell check failed as it must"; fi

include flow/flow.mk

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/carrier_demod $(BUILD)/demod_top
