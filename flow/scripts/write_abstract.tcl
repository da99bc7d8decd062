# Partition abstract for one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)

# Drop the ports' driving cells, which the timing model would count into every arc. A later set_drive or
# set_input_transition does not replace a driving cell, so the constraints are read without them.
set sdc $::env(OBJECTS_DIR)/abstract_$view_corner.sdc
set stream [open $::env(RESULTS_DIR)/$stage.sdc]
set text [read $stream]
close $stream
set stream [open $sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $stream $line
  }
}
close $stream

# Read the layout as the flow does
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl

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

write_timing_model -scene $view_corner -library_name $::env(DESIGN_NAME)_$view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# After the views, write the mean insertion from the clock pin to the registers, midway between early and late,
# beside them. The top balances each partition's clock pin to it, at each corner. Measured before the views, it moved
# the fast view's clock-to-output arcs by 0.02 ns, so it comes after them.
source /opt/signoff/sdc.tcl
set stream [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.clock w]
puts $stream "# corner clock mean_insertion_ns registers, from $stage.odb"
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {[dict size $means] != 1} {
    utl::error FLW 970 "No mean insertion of [get_name $clock] at corner $view_corner"
  }
  puts $stream [format "%s %s %.4f %d" $view_corner $name [sta::time_sta_ui [lindex $means 1]] [dict size $pins]]
}
close $stream
