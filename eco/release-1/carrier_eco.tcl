# Partition routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set sram [$block findInst u_slot_buffer.u_ram0.u_macro]

# Report the routed partition before the edits
read_spef $source_dir/6_final.spef
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Clear the fill and open the routing for edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Insert a buffer under a name of its own, since insert_buffer appends a number
proc add_buffer {name cell x y args} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -location [list $x $y] -buffer_name $name {*}$args]]
  $buffer rename $name
  lappend ::eco_cells $buffer
  utl::info FLW 940 "Added $cell $name at $x $y"
}

# Find the middle of a pin
proc pin_center {shape} {
  set box [$shape getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Upsize the far driver of the slow SRAM data input
set ::eco_cells {}
set din_net [[$sram findITerm "A_DIN\[48\]"] getNet]
set din_driver [[$din_net getFirstOutput] getInst]
replace_cell [$din_driver getName] sg13g2_buf_4
lappend ::eco_cells $din_driver
utl::info FLW 941 "Upsized [$din_driver getName] to sg13g2_buf_4"

# Buffer the two loaded SRAM outputs just below their pins
foreach bit {37 12} {
  set pin [$sram findITerm "A_DOUT\[$bit\]"]
  lassign [pin_center $pin] x y
  set net [get_nets -of_objects [get_pins "u_slot_buffer.u_ram0.u_macro/A_DOUT\[$bit\]"]]
  add_buffer eco_sram_dout_$bit sg13g2_buf_4 $x [expr {$y - 10}] -net $net
}

# Buffer the scan ports that the chains reach directly, beside their pins
foreach port {scan_in[0] scan_in[1]} {
  set bterm [$block findBTerm $port]
  lassign [pin_center $bterm] x y
  add_buffer eco_[string map {[ _ ] {}} $port] sg13g2_buf_2 [expr {$x - 6}] $y -net [[$bterm getNet] getName]
}
set bterm [$block findBTerm {scan_out[1]}]
lassign [pin_center $bterm] x y
add_buffer eco_scan_out_1 sg13g2_buf_2 [expr {$x - 6}] $y -load_pins [get_ports {scan_out[1]}]

# Legalize only the new and resized cells
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the old wires of every net on an edited cell, and route those nets again
set touched {}
foreach inst $::eco_cells {
  utl::info FLW 942 "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 943 "Rerouting [llength $touched] nets: [lmap net $touched {$net getName}]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the new wires
for {set round 0} {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets after the ECO."
}

# Fill the rows and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Report the routed result from extracted parasitics
# Read them back through a SPEF file, since timing keeps the source layout's parasitics until a SPEF replaces them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_fill.spef
read_spef $::env(OBJECTS_DIR)/6_1_fill.spef
report_check_types -max_slew -max_capacitance -violators
foreach pin {A_DIN[48] A_DOUT[37] A_DOUT[12]} {
  report_check_types -max_slew -max_capacitance -net [get_nets -of_objects [get_pins u_slot_buffer.u_ram0.u_macro/$pin]]
}
report_worst_slack -max
report_worst_slack -min
