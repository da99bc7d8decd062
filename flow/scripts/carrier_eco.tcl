# Partition routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the routed partition from its extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the
# fast, as sign-off does
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# Note every cell and its master, so that new and resized cells can be found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Find the pins within a tenth of their slew or load limit at the slow corner
set report $::env(REPORTS_DIR)/eco_electrical_before.rpt
report_check_types -max_slew -max_capacitance -max_count 500 -corner slow > $report
set weak_pins {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} {
    if {$slack < 0.1 * $limit && [lsearch -exact $weak_pins $name] < 0} {
      lappend weak_pins $name
    }
  }
}
close $channel
utl::info FLW 940 "[llength $weak_pins] pins near a slew or load limit: $weak_pins"

# Clear the fill and open the routing for edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A hold delay cell on a port is a buffer too
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]}]
}

proc is_diode {inst} {
  return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc box_center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Place a buffer for a macro pin 10 um outside the macro edge nearest to the pin
proc outside_macro_pin {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [box_center [$iterm getBBox]] x y
  set gaps [dict create \
    south [expr {$y - [ord::dbu_to_microns [$box yMin]]}] north [expr {[ord::dbu_to_microns [$box yMax]] - $y}] \
    west [expr {$x - [ord::dbu_to_microns [$box xMin]]}] east [expr {[ord::dbu_to_microns [$box xMax]] - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $edge {
    south {set y [expr {[ord::dbu_to_microns [$box yMin]] - 10}]}
    north {set y [expr {[ord::dbu_to_microns [$box yMax]] + 10}]}
    west {set x [expr {[ord::dbu_to_microns [$box xMin]] - 10}]}
    east {set x [expr {[ord::dbu_to_microns [$box xMax]] + 10}]}
  }
  return [list $x $y]
}

# Strengthen each weak pin's net once, macro pins first. A macro output gets a buffer just outside the macro, a macro
# input a buffer of its own just outside it, and any other net a larger driver or a buffer beside its driver.
set macro_pins {}
set other_pins {}
foreach name $weak_pins {
  if {[is_macro [[sta::sta_to_db_pin [sta::find_pin $name]] getInst]]} {
    lappend macro_pins $name
  } else {
    lappend other_pins $name
  }
}
set count 0
set treated {}
foreach name [concat $macro_pins $other_pins] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $treated [get_name $net]] >= 0} {
    continue
  }
  lappend treated [get_name $net]
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 941 "[get_name $net] has no driving cell"
    continue
  }
  incr count
  if {[is_macro [$driver getInst]]} {
    insert_buffer -buffer_cell sg13g2_buf_4 -location [outside_macro_pin $driver] -buffer_name eco_macro_out_$count \
      -net $net
    utl::info FLW 942 "Buffered macro output [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  } elseif {[is_macro $inst] && [$iterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -location [outside_macro_pin $iterm] -buffer_name eco_macro_in_$count \
      -load_pins $pin
    utl::info FLW 943 "Buffered macro input $name"
  } elseif {[is_buffer [$driver getInst]]} {
    replace_cell [[$driver getInst] getName] sg13g2_buf_8
    utl::info FLW 944 "Upsized [[$driver getInst] getName] on [get_name $net] to sg13g2_buf_8"
  } else {
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$count -net $net
    utl::info FLW 945 "Buffered [get_name $net] after [[$driver getInst] getName]"
  }
}

# Buffer each port whose net reaches logic directly, as the chains are stitched after the flow buffers its ports.
# Antenna diodes on a port's net are no logic.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  lassign [box_center [$bterm getBBox]] x y
  set x [expr {min(max($x, [ord::dbu_to_microns [$die xMin]] + 6), [ord::dbu_to_microns [$die xMax]] - 6)}]
  set y [expr {min(max($y, [ord::dbu_to_microns [$die yMin]] + 6), [ord::dbu_to_microns [$die yMax]] - 6)}]
  if {[$bterm getIoType] eq "INPUT"} {
    set bare 0
    foreach iterm [$net getITerms] {
      if {![is_buffer [$iterm getInst]] && ![is_diode [$iterm getInst]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell sg13g2_buf_2 -location [list $x $y] -buffer_name eco_port -net [$net getName]
      utl::info FLW 946 "Buffered input $name"
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_buffer [$driver getInst]]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -location [list $x $y] -buffer_name eco_port -load_pins [get_ports $name]
      utl::info FLW 947 "Buffered output $name"
    }
  }
}

# Legalize only the new and resized cells
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
utl::info FLW 948 "[llength $changed] new or resized cells: [lmap inst $changed {$inst getName}]"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Drop the old wires of every net on a new or resized cell, and route those nets again
set touched {}
foreach inst $changed {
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
utl::info FLW 949 "Rerouting [llength $touched] nets: [lmap net $touched {$net getName}]"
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

# Report the routed result from extracted parasitics, scaled as above
# Read them back through a SPEF file, since timing keeps the source layout's parasitics until a SPEF replaces them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_1_fill.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $::env(OBJECTS_DIR)/6_1_fill.spef]
  set text [read $spef]
  close $spef
  regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF" text
  set spef [open $::env(OBJECTS_DIR)/6_1_fill_$corner.spef w]
  puts -nonewline $spef $text
  close $spef
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_1_fill_$corner.spef
}
report_check_types -max_slew -max_capacitance -violators
foreach name $weak_pins {
  report_check_types -max_slew -max_capacitance -net [get_nets -of_objects [get_pins $name]]
}
report_worst_slack -max
report_worst_slack -min
