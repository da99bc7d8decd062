# Scan shift simulation

PYTHON               ?= python3
BUILD                ?= build
SCAN_CARRIER_NETLIST ?= $(BUILD)/carrier_demod/results/ihp-sg13g2/carrier_demod/eco/6_final.v
SCAN_TOP_NETLIST     ?= $(BUILD)/demod_top/results/ihp-sg13g2/demod_top/eco/6_final.v
SCAN_SHIFT_DIR       ?= $(BUILD)/scan_shift
SCAN_SHIFT_JOBS      ?= 4

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --threads $(SCAN_SHIFT_JOBS)

.PHONY: scan-shift scan-shift-carrier scan-shift-top scan-shift-test scan-shift-placed

scan-shift: scan-shift-carrier scan-shift-top

scan-shift-carrier:
	$(SCAN_SHIFT) --netlist $(SCAN_CARRIER_NETLIST) --out $(SCAN_SHIFT_DIR)/carrier_demod

scan-shift-top:
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_CARRIER_NETLIST) --out $(SCAN_SHIFT_DIR)/demod_top

# Break the partition's first chain in two ways. A cut link must stop the trace (exit 2), and a scan enable tied low
# must give a mismatch in simulation (exit 1).
scan-shift-test:
	@status=0; $(SCAN_SHIFT) --netlist $(SCAN_CARRIER_NETLIST) --out $(SCAN_SHIFT_DIR)/test --break link || status=$$?; \
	if [ $$status -ne 2 ]; then echo "FAIL: a cut chain link gave exit $$status, not 2"; exit 1; fi; \
	echo "ok: the cut chain link does not trace"
	@status=0; $(SCAN_SHIFT) --netlist $(SCAN_CARRIER_NETLIST) --out $(SCAN_SHIFT_DIR)/test --break enable || status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: a scan enable tied low gave exit $$status, not 1"; exit 1; fi; \
	echo "ok: the scan enable tied low gives a mismatch"

# Check the chains of both placed databases, ahead of routing
SCAN_PLACED_DIR = $(SCAN_SHIFT_DIR)/placed

scan-shift-placed:
	mkdir -p $(SCAN_PLACED_DIR)
	for level in carrier_demod demod_top; do \
	  SCAN_ODB=$(BUILD)/$$level/results/ihp-sg13g2/$$level/base/3_place.odb SCAN_NETLIST=$(SCAN_PLACED_DIR)/$$level.v \
	    openroad -no_init -exit -threads $(SCAN_SHIFT_JOBS) tests/scan_shift/write_netlist.tcl \
	    > $(SCAN_PLACED_DIR)/$$level.log 2>&1 || { cat $(SCAN_PLACED_DIR)/$$level.log; exit 1; }; \
	done
	$(SCAN_SHIFT) --netlist $(SCAN_PLACED_DIR)/carrier_demod.v --out $(SCAN_PLACED_DIR)/carrier_demod
	$(SCAN_SHIFT) --netlist $(SCAN_PLACED_DIR)/demod_top.v --netlist $(SCAN_PLACED_DIR)/carrier_demod.v \
	  --out $(SCAN_PLACED_DIR)/demod_top
