# Carrier partition

CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DESIGN_JSON = $(CONFIG_DIR)/../../designs/carrier_demod.json
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
include $(CONFIG_DIR)/../common.mk

export DESIGN_NAME = carrier_demod
export FUNC_SDC = $(PROJECT_ROOT)/constraints/carrier_demod.func.sdc
export SDC_FILE = $(CONFIG_DIR)/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/carrier_floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/carrier_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/carrier_macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/cut_rows.tcl
export ROW_HALO = 6 3
export PDN_TCL = $(FLOW_SCRIPTS)/carrier_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = clk_demod:scan_in[0]:scan_out[0] clk_demod:scan_in[1]:scan_out[1]
