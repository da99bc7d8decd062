# Physical design flow

FLOW_THREADS = 8
FLOW_PYTHON ?= python3
ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(FLOW_THREADS)

CARRIER_WORK = $(CURDIR)/build/carrier_demod
CARRIER_RESULTS = $(CARRIER_WORK)/results/ihp-sg13g2/carrier_demod/base
CARRIER_REPORTS = $(CARRIER_WORK)/reports/ihp-sg13g2/carrier_demod/base
CARRIER_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/carrier_demod/config.mk WORK_HOME=$(CARRIER_WORK)
# The partition's final layout is its routed ECO variant
CARRIER_FINAL = $(CARRIER_WORK)/results/ihp-sg13g2/carrier_demod/eco

TOP_WORK = $(CURDIR)/build/demod_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/demod_top/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/demod_top/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/demod_top/config.mk WORK_HOME=$(TOP_WORK)

# Start a level's layout again when the content of its constraints, hooks or settings changes, which the stock flow
# does not track. A stamp in the results folder holds the inputs' digest.
# Report, picture, check and view scripts leave the layout alone and stay out of the digest.
TOP_ONLY_SCRIPTS = $(wildcard flow/scripts/top_*.tcl) flow/scripts/block_antennas.tcl
# ECO scripts change only their own variant's layout.
REPORT_SCRIPTS = $(addprefix flow/scripts/,ci_check.tcl place_report.tcl save_picture.tcl stage_picture.tcl stage_report.tcl \
  write_abstract.tcl)
ECO_SCRIPTS = $(wildcard flow/scripts/*_eco*.tcl)
LAYOUT_SCRIPTS = $(filter-out $(REPORT_SCRIPTS) $(ECO_SCRIPTS),$(wildcard flow/scripts/*))
CARRIER_INPUTS = flow/common.mk $(wildcard flow/carrier_demod/*) $(filter-out $(TOP_ONLY_SCRIPTS),$(LAYOUT_SCRIPTS)) \
  constraints/carrier_demod.func.sdc
TOP_INPUTS = flow/common.mk $(wildcard flow/demod_top/*) $(LAYOUT_SCRIPTS) constraints/demod_top.func.sdc \
  $(CARRIER_FINAL)/carrier_demod_slow.lib $(CARRIER_FINAL)/carrier_demod_fast.lib $(CARRIER_FINAL)/carrier_demod.lef \
  $(CARRIER_FINAL)/carrier_demod_slow.clock $(CARRIER_FINAL)/carrier_demod_fast.clock
# The stock flow compares dates, and a fresh checkout dates every file anew. When a stage group's inputs have the
# content that its results were made from, they are dated back to $(SETTLED_DATE), so that the flow keeps those
# results; when the content differs, the group's results are removed and made again.
SETTLED_DATE = 2000-01-01 00:00:00
restart_if_changed = digest=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-16); \
  if [ "$$digest" != "$$(cat $(1)/inputs.digest 2>/dev/null)" ]; then \
    echo "flow inputs changed: starting the layout again"; $(3) clean_floorplan clean_place clean_cts clean_route clean_finish; \
    rm -f $(1)/1_synth.odb $(1)/1_synth.sdc; mkdir -p $(1); echo $$digest > $(1)/inputs.digest; \
  else touch -d '$(SETTLED_DATE)' $(2); fi
# The same for synthesis, whose inputs are the RTL, the restricted views and the level's settings and constraints
SYNTH_SOURCES = design.json designs/carrier_demod.json $(wildcard rtl/*/*.sv) $(wildcard $(CURDIR)/build/views/*) \
  flow/common.mk
resynth_if_changed = digest=$$(cat $(2) 2>/dev/null | sha256sum | cut -c1-16); \
  if [ "$$digest" != "$$(cat $(1)/synth.digest 2>/dev/null)" ]; then \
    echo "synthesis inputs changed: synthesizing again"; $(3) clean_synth; \
    mkdir -p $(1); echo $$digest > $(1)/synth.digest; \
  else touch -d '$(SETTLED_DATE)' $(2); fi
CARRIER_SYNTH_SOURCES = $(SYNTH_SOURCES) $(wildcard flow/carrier_demod/*) constraints/carrier_demod.func.sdc
TOP_SYNTH_SOURCES = $(SYNTH_SOURCES) $(wildcard flow/demod_top/*) constraints/demod_top.func.sdc

# Count cells of a synthesized netlist, with and without the mapper's buffers
count_cells = awk '$$NF ~ /^(sg13g2_|RM_|carrier_demod$$)/ {cells += $$1} $$NF ~ /^sg13g2_buf_/ {buffers += $$1} \
  END {printf "$(1) after synthesis: %d cells, %d of them buffers, %d without\n", cells, buffers, cells - buffers}' $(2)

.PHONY: carrier_demod-synth carrier_demod-floorplan carrier_demod-place carrier_demod-abstract
.PHONY: carrier_demod-cts carrier_demod-route carrier_demod-final carrier_demod-views
.PHONY: demod_top-synth demod_top-floorplan demod_top-place demod_top-cts demod_top-route demod_top-final flow-ci layout

# Every layout result from the committed files: the partition and its ECO, then the top and its ECO
layout: demod_top-eco

carrier_demod-synth: views
	@$(call resynth_if_changed,$(CARRIER_RESULTS),$(CARRIER_SYNTH_SOURCES),$(CARRIER_FLOW))
	$(CARRIER_FLOW) synth
	@$(call count_cells,carrier_demod,$(CARRIER_REPORTS)/synth_stat.txt) | tee $(CARRIER_WORK)/synth_cells.txt

carrier_demod-floorplan: carrier_demod-synth
	@$(call restart_if_changed,$(CARRIER_RESULTS),$(CARRIER_INPUTS),$(CARRIER_FLOW))
	$(CARRIER_FLOW) floorplan

carrier_demod-place: carrier_demod-floorplan
	$(CARRIER_FLOW) place
	rm -f $(CARRIER_REPORTS)/place_summary.txt
	$(CARRIER_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report run
	cat $(CARRIER_REPORTS)/place_summary.txt
	$(FLOW_PYTHON) scripts/check_floorplan.py carrier_demod

carrier_demod-cts: carrier_demod-place
	$(CARRIER_FLOW) cts

carrier_demod-route: carrier_demod-cts
	$(CARRIER_FLOW) route

carrier_demod-final: carrier_demod-route
	$(CARRIER_FLOW) finish

# Write each timing view in a session of its own, so that no corner borrows another's delays
carrier_demod-views: carrier_demod-final
	$(MAKE) --no-print-directory carrier_demod-abstract ABSTRACT_STAGE=6_final

ABSTRACT_STAGE ?= 3_place
carrier_demod-abstract:
	for corner in slow typ fast; do \
	  rm -f $(CARRIER_RESULTS)/carrier_demod_$$corner.lib $(CARRIER_RESULTS)/carrier_demod_$$corner.clock; \
	  $(CARRIER_FLOW) CORNERS=$$corner ABSTRACT_SOURCE=$(ABSTRACT_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run; \
	  test -s $(CARRIER_RESULTS)/carrier_demod_$$corner.lib || exit 1; \
	  test -s $(CARRIER_RESULTS)/carrier_demod_$$corner.clock || exit 1; \
	done
	test -s $(CARRIER_RESULTS)/carrier_demod.lef

demod_top-synth: views
	@$(call resynth_if_changed,$(TOP_RESULTS),$(TOP_SYNTH_SOURCES),$(TOP_FLOW))
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	@$(call count_cells,demod_top,$(TOP_REPORTS)/synth_stat.txt) | tee $(TOP_WORK)/synth_cells.txt

demod_top-floorplan: demod_top-synth carrier_demod-eco
	@$(call restart_if_changed,$(TOP_RESULTS),$(TOP_INPUTS),$(TOP_FLOW))
	$(TOP_FLOW) floorplan

demod_top-place: demod_top-floorplan
	$(TOP_FLOW) place
	rm -f $(TOP_REPORTS)/place_summary.txt
	$(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report run
	cat $(TOP_REPORTS)/place_summary.txt
	$(FLOW_PYTHON) scripts/check_floorplan.py demod_top

demod_top-cts: demod_top-place
	$(TOP_FLOW) cts

demod_top-route: demod_top-cts
	$(TOP_FLOW) route

# The partition's GDS comes from its own run and joins the top's cells only in the GDS merge
TOP_GDS_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
  $(CARRIER_FINAL)/6_final.gds

demod_top-final: demod_top-route
	$(TOP_FLOW) GDS_FILES="$(TOP_GDS_FILES)" finish

# Checks of a level's final layout: banned cells in its netlist and GDS, floorplan, scan and keep-out targets
.PHONY: carrier_demod-layout-checks demod_top-layout-checks
carrier_demod-layout-checks:
	$(FLOW_PYTHON) scripts/check_banned_cells.py $(CARRIER_FINAL)/6_final.v $(CARRIER_FINAL)/6_final.gds
	$(FLOW_PYTHON) scripts/check_floorplan.py carrier_demod --placed $(CARRIER_FINAL)/6_final.odb

demod_top-layout-checks:
	$(FLOW_PYTHON) scripts/check_banned_cells.py $(TOP_FINAL)/6_final.v $(TOP_FINAL)/6_final.gds
	$(FLOW_PYTHON) scripts/check_floorplan.py demod_top --placed $(TOP_FINAL)/6_final.odb

# Partition through global placement, then the flow's own checks and the floorplan and scan targets
flow-ci: views
	@$(call resynth_if_changed,$(CARRIER_RESULTS),$(CARRIER_SYNTH_SOURCES),$(CARRIER_FLOW))
	$(CARRIER_FLOW) synth
	@$(call restart_if_changed,$(CARRIER_RESULTS),$(CARRIER_INPUTS),$(CARRIER_FLOW))
	$(CARRIER_FLOW) floorplan
	$(CARRIER_FLOW) $(CARRIER_RESULTS)/3_3_place_gp.odb
	$(CARRIER_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check run
	grep -q "^FLOW CHECK PASS" $(CARRIER_WORK)/logs/ihp-sg13g2/carrier_demod/base/ci_check.log
	$(FLOW_PYTHON) scripts/check_floorplan.py carrier_demod --placed $(CARRIER_RESULTS)/3_3_place_gp.odb

# Routed ECO of the partition in a variant of its own, from the finished layout through the stock report, GDS and views.
# It runs again when the content of the script or of the finished layout changes.
CARRIER_ECO_THREADS = 4
CARRIER_ECO_RESULTS = $(CARRIER_FINAL)
CARRIER_ECO_INPUTS = flow/scripts/carrier_eco.tcl $(addprefix $(CARRIER_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v)
CARRIER_ECO_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(CARRIER_ECO_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/carrier_demod/config.mk WORK_HOME=$(CARRIER_WORK) FLOW_VARIANT=eco

.PHONY: carrier_demod-eco carrier_demod-eco-run
carrier_demod-eco: carrier_demod-final
	@digest=$$(cat $(CARRIER_ECO_INPUTS) | sha256sum | cut -c1-16); \
	if [ "$$digest" = "$$(cat $(CARRIER_ECO_RESULTS)/inputs.digest 2>/dev/null)" ]; then \
	  echo "partition ECO up to date"; \
	else \
	  $(MAKE) --no-print-directory carrier_demod-eco-run && echo $$digest > $(CARRIER_ECO_RESULTS)/inputs.digest; \
	fi

carrier_demod-eco-run:
# Clear the variant's outputs first. The run target pipes OpenROAD through tee, which hides its exit status, so only a
# fresh 6_1_fill.odb shows that the ECO finished.
	rm -f $(CARRIER_ECO_RESULTS)/6_* $(CARRIER_ECO_RESULTS)/carrier_demod* $(CARRIER_ECO_RESULTS)/eco_*.spef \
	  $(CARRIER_ECO_RESULTS)/inputs.digest
	mkdir -p $(CARRIER_ECO_RESULTS)
# Give the variant the synthesis netlist too, which sign-off reads from the same folder
	cp $(CARRIER_RESULTS)/1_2_yosys.v $(CARRIER_ECO_RESULTS)/1_2_yosys.v
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(CARRIER_RESULTS)/6_final.spef > $(CARRIER_ECO_RESULTS)/eco_slow.spef
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(CARRIER_RESULTS)/6_final.spef > $(CARRIER_ECO_RESULTS)/eco_fast.spef
	ECO_SOURCE=$(CARRIER_RESULTS) ECO_SLOW_SPEF=$(CARRIER_ECO_RESULTS)/eco_slow.spef \
	  ECO_FAST_SPEF=$(CARRIER_ECO_RESULTS)/eco_fast.spef $(CARRIER_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scripts/carrier_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(CARRIER_ECO_RESULTS)/6_1_fill.odb
	cp $(CARRIER_ECO_RESULTS)/6_1_fill.sdc $(CARRIER_ECO_RESULTS)/6_final.sdc
	$(CARRIER_ECO_FLOW) do-6_report do-gds
	$(MAKE) --no-print-directory carrier_demod-abstract FLOW_VARIANT=eco ABSTRACT_STAGE=6_final \
	  FLOW_THREADS=$(CARRIER_ECO_THREADS) CARRIER_RESULTS=$(CARRIER_ECO_RESULTS)

# Routed ECO of the top in a variant of its own: port buffers, drivers near their slew or load limit, and hold at
# both corners, timed from the routed extraction with capacitance scaled by 1.12 (slow) and 0.88 (fast)
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/demod_top/eco
TOP_ECO_INPUTS = flow/scripts/top_eco.tcl $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.sdc 6_final.spef 1_2_yosys.v)
TOP_ECO_FLOW = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(FLOW_THREADS) \
  DESIGN_CONFIG=$(CURDIR)/flow/demod_top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco
TOP_ECO_HOLD_MARGIN = 0.04
# The ECO times the top from the flow's extraction before its own reroute; flat timing of the finished layout, from a
# fresh extraction, read the worst top path 0.09 ns below the ECO's last figure (run make-signoff-5). The setup margin
# covers that.
TOP_ECO_SETUP_MARGIN = 0.15

.PHONY: demod_top-eco demod_top-eco-run
demod_top-eco: demod_top-final
	@digest=$$({ cat $(TOP_ECO_INPUTS); echo "margins $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN)"; } | sha256sum | cut -c1-16); \
	if [ "$$digest" = "$$(cat $(TOP_FINAL)/inputs.digest 2>/dev/null)" ]; then \
	  echo "top ECO up to date"; \
	else \
	  $(MAKE) --no-print-directory demod_top-eco-run && echo $$digest > $(TOP_FINAL)/inputs.digest; \
	fi

TOP_ECO_BALANCE = $(TOP_WORK)/eco_balance
demod_top-eco-run:
	rm -f $(TOP_FINAL)/6_* $(TOP_FINAL)/eco_*.spef $(TOP_FINAL)/inputs.digest
	mkdir -p $(TOP_FINAL)
# Time the routed top flat with the partition's final layout, for the clock balance of the ECO. The run fails on any
# slack miss, so only its balance reports are required here.
	bash scripts/flat_timing.sh --top-odb $(TOP_RESULTS)/6_final.odb --netlist-from-odb --modes func \
	  --out $(TOP_ECO_BALANCE) || true
	test -s $(TOP_ECO_BALANCE)/func_slow_1p08V_125C/balance.rpt
	test -s $(TOP_ECO_BALANCE)/func_fast_1p32V_m40C/balance.rpt
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_FINAL)/1_2_yosys.v
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 1.12 PF/' $(TOP_RESULTS)/6_final.spef > $(TOP_FINAL)/eco_slow.spef
	sed '0,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT 0.88 PF/' $(TOP_RESULTS)/6_final.spef > $(TOP_FINAL)/eco_fast.spef
	ECO_BALANCE_REPORTS="slow=$(TOP_ECO_BALANCE)/func_slow_1p08V_125C/balance.rpt fast=$(TOP_ECO_BALANCE)/func_fast_1p32V_m40C/balance.rpt" \
	ECO_SOURCE=$(TOP_RESULTS) ECO_SLOW_SPEF=$(TOP_FINAL)/eco_slow.spef ECO_FAST_SPEF=$(TOP_FINAL)/eco_fast.spef \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	test -s $(TOP_FINAL)/6_1_fill.odb
	cp $(TOP_FINAL)/6_1_fill.sdc $(TOP_FINAL)/6_final.sdc
	$(TOP_ECO_FLOW) GDS_FILES="$(TOP_GDS_FILES)" do-6_report do-gds
