# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/place_summary.txt w]

# Count cells and area
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $report [format "cells %d" $cells]
puts $report [format "macros %d" $macros]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" [expr {[$core dx] / 1e3}] [expr {[$core dy] / 1e3}]]
puts $report [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]

# Report slack at each corner
puts $report [format "setup_wns_slow %.3f" [worst_slack -corner slow -max]]
puts $report [format "setup_tns_slow %.3f" [total_negative_slack -corner slow -max]]
puts $report [format "hold_wns_fast %.3f" [worst_slack -corner fast -min]]
puts $report [format "hold_tns_fast %.3f" [total_negative_slack -corner fast -min]]
close $report
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/place_setup_paths.rpt

# Write a picture of the placed level
set ::picture_path $::env(WORK_HOME)/$::env(DESIGN_NAME)_placed.png
gui::show "source $::env(FLOW_SCRIPTS)/save_picture.tcl" false
puts "Picture $::picture_path"
