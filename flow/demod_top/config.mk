# Demodulator top

CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON = $(CONFIG_DIR)/../../design.json
# The partition's RTL is read for its ports, so its slot-buffer SRAM must be known here too
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# the partition after its routed ECO
PARTITION_RESULTS = $(CONFIG_DIR)/../../build/carrier_demod/results/ihp-sg13g2/carrier_demod/eco
BLOCK_LEFS = $(PARTITION_RESULTS)/carrier_demod.lef
BLOCK_SLOW_LIBS = $(PARTITION_RESULTS)/carrier_demod_slow.lib
BLOCK_FAST_LIBS = $(PARTITION_RESULTS)/carrier_demod_fast.lib
# the partition's mean register insertion at each corner, to which the top balances its clock pins
export PARTITION_CLOCK_FILES = $(PARTITION_RESULTS)/carrier_demod_slow.clock $(PARTITION_RESULTS)/carrier_demod_fast.clock
include $(CONFIG_DIR)/../common.mk

export DESIGN_NAME = demod_top
export SYNTH_BLACKBOXES = carrier_demod
export FUNC_SDC = $(PROJECT_ROOT)/constraints/demod_top.func.sdc
export SDC_FILE = $(CONFIG_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export SRAM_GAP = 160
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/top_pins.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
# Keep rows 6 um from the macros' sides too: cells and fill that abut an SRAM break its Metal1, NWell and nBuLay
# spacing (run signoff-4)
export ROW_HALO = 6 10.5

# clock tree: balance the partitions' clock pins to the top's registers before the steps that every level takes
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
# Keep pins four tracks apart: the clock nets leave their pins with the tree's wider spacing rule, and neighbours one
# track away gave Metal2 spacing violations that the router could not clear (run top-route-4)
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks

# placement
# Global placement sees 44% of the free area filled. A target density well above that packs the top column into
# clumps, and the tree and hold buffers then move cells far in legalization.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = clk_demod:scan_in[8]:scan_out[8] clk_fab:scan_in[9]:scan_out[9]

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/block_antennas.tcl
