# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# Drop the clock port's driving cell, which the timing model would otherwise add to every arc
set_drive 0 [get_ports clk_demod]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
