# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
load_design $stage.odb $stage.sdc

# Time the routed partition from its extracted parasitics, an earlier stage from placement estimates
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Drop the clock port's driving cell, which the timing model would otherwise add to every arc
set_drive 0 [get_ports clk_demod]

set corner $::env(CORNERS)

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# After the views, write the mean insertion from the clock pin to the registers, midway between early and late,
# beside them. The top balances each partition's clock pin to it, at each corner. Measured before the views, it moved
# the fast view's clock-to-output arcs by 0.02 ns, so it comes after them.
source /opt/signoff/sdc.tcl
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
puts $stream "# corner clock mean_insertion_ns registers, from $stage.odb"
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {[dict size $means] != 1} {
    utl::error FLW 970 "No mean insertion of [get_name $clock] at corner $corner"
  }
  puts $stream [format "%s %s %.4f %d" $corner $name [sta::time_sta_ui [lindex $means 1]] [dict size $pins]]
}
close $stream
