# Cell table

CELL_TABLE = $(BUILD)/cell-table
CELL_TABLE_THREADS = 4
CELL_TABLE_SYNTH = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(CELL_TABLE_THREADS) SYNTH_HIERARCHICAL=1
CELL_TABLE_CARRIER = $(CELL_TABLE)/carrier_demod/results/ihp-sg13g2/carrier_demod/base/1_2_yosys.v
CELL_TABLE_TOP = $(CELL_TABLE)/demod_top/results/ihp-sg13g2/demod_top/base/1_2_yosys.v
CELL_TABLE_COPIES = $(CELL_TABLE)/copies

# Flat netlists and layouts to count. They are copied before they are read, because layout runs rewrite them.
CELL_TABLE_CARRIER_NETLIST ?= $(CARRIER_RESULTS)/1_2_yosys.v
CELL_TABLE_CARRIER_PLACED ?= $(CARRIER_RESULTS)/3_place.odb
CELL_TABLE_CARRIER_FINAL ?= $(CARRIER_FINAL)/6_final.odb
CELL_TABLE_TOP_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
CELL_TABLE_TOP_PLACED ?= $(TOP_RESULTS)/3_place.odb
CELL_TABLE_TOP_FINAL ?= $(TOP_FINAL)/6_final.odb

CELL_TABLE_NETLISTS = --carrier-hier $(CELL_TABLE_CARRIER) --carrier-flat $(CELL_TABLE_COPIES)/carrier_demod_flat.v \
  --top-hier $(CELL_TABLE_TOP) --top-flat $(CELL_TABLE_COPIES)/demod_top_flat.v
CELL_TABLE_COUNT = openroad -no_init -no_splash -exit -threads 1 -python scripts/cell_table.py count

.PHONY: cell-table cell-table-check cell-table-copy-netlists

# Synthesize each level with every module kept, with the flow's own script and settings otherwise
$(CELL_TABLE_CARRIER): $(CARRIER_SYNTH_SOURCES) | views
	rm -rf $(CELL_TABLE)/carrier_demod
	$(CELL_TABLE_SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/carrier_demod/config.mk \
	  WORK_HOME=$(CURDIR)/$(CELL_TABLE)/carrier_demod $(CURDIR)/$@

$(CELL_TABLE_TOP): $(TOP_SYNTH_SOURCES) | views
	rm -rf $(CELL_TABLE)/demod_top
	$(CELL_TABLE_SYNTH) DESIGN_CONFIG=$(CURDIR)/flow/demod_top/config.mk WORK_HOME=$(CURDIR)/$(CELL_TABLE)/demod_top \
	  $(CURDIR)/$@

cell-table-copy-netlists:
	mkdir -p $(CELL_TABLE_COPIES)
	cp $(CELL_TABLE_CARRIER_NETLIST) $(CELL_TABLE_COPIES)/carrier_demod_flat.v
	cp $(CELL_TABLE_TOP_NETLIST) $(CELL_TABLE_COPIES)/demod_top_flat.v

# Count both levels by unit and by stage, and write the tables into the specification
cell-table: $(CELL_TABLE_CARRIER) $(CELL_TABLE_TOP) cell-table-copy-netlists
	cp $(CELL_TABLE_CARRIER_PLACED) $(CELL_TABLE_COPIES)/carrier_demod_placed.odb
	cp $(CELL_TABLE_CARRIER_FINAL) $(CELL_TABLE_COPIES)/carrier_demod_final.odb
	cp $(CELL_TABLE_TOP_PLACED) $(CELL_TABLE_COPIES)/demod_top_placed.odb
	cp $(CELL_TABLE_TOP_FINAL) $(CELL_TABLE_COPIES)/demod_top_final.odb
	for level in carrier_demod demod_top; do \
	  for stage in placed final; do \
	    $(CELL_TABLE_COUNT) $(CELL_TABLE_COPIES)/$${level}_$$stage.odb $(CELL_TABLE_COPIES)/$${level}_flat.v \
	      $(CELL_TABLE)/$${level}_$$stage.json || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/cell_table.py table $(CELL_TABLE_NETLISTS) \
	  --carrier-placed $(CELL_TABLE)/carrier_demod_placed.json --carrier-final $(CELL_TABLE)/carrier_demod_final.json \
	  --top-placed $(CELL_TABLE)/demod_top_placed.json --top-final $(CELL_TABLE)/demod_top_final.json \
	  --out $(CELL_TABLE)/cell_table.rst --spec doc/spec.rst

# Hold the hierarchical counts to within 5% of the flow's flat synthesis
cell-table-check: $(CELL_TABLE_CARRIER) $(CELL_TABLE_TOP) cell-table-copy-netlists
	$(PYTHON) scripts/cell_table.py compare $(CELL_TABLE_NETLISTS) \
	  --liberty $(BUILD)/views/sg13g2_stdcell_slow_1p08V_125C.lib --tolerance 5
