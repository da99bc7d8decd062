# Top routed ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_dir $::env(ECO_SOURCE)
read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Time the routed top from its extraction, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_propagated_clock [all_clocks]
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
set weak_nets {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+/\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name limit value slack]} {
    if {$slack < 0.1 * $limit} {
      set net [get_nets -of_objects [sta::find_pin $name]]
      if {![dict exists $weak_nets [get_name $net]]} {
        dict set weak_nets [get_name $net] $net
      }
    }
  }
}
close $channel
utl::info FLW 952 "[dict size $weak_nets] nets near a slew or load limit: [dict keys $weak_nets]"

# Clear the fill and open the routing for edits
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Balance the partitions' clock pins to the offsets that flat timing of the routed layout gives. The balance made
# with the tree uses placement estimates and the partition's views, and left the partitions' registers early.
source $::env(FLOW_SCRIPTS)/top_clock_balance.tcl
balance_partition_clocks eco_partition 0 clk_demod $::env(ECO_BALANCE_REPORTS)

proc pin_center {shape} {
  set box [$shape getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc is_diode {inst} {
  return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}

# Strengthen the driver of each such net: a larger buffer, or a buffer beside any other driver
dict for {name timing_net} $weak_nets {
  set driver [[sta::sta_to_db_net $timing_net] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 953 "$name has no driving cell"
    continue
  }
  set inst [$driver getInst]
  if {[is_buffer $inst]} {
    replace_cell [$inst getName] sg13g2_buf_8
    utl::info FLW 954 "Upsized [$inst getName] on $name to sg13g2_buf_8"
  } else {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive -net $timing_net
    utl::info FLW 955 "Buffered $name after [$inst getName]"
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
  lassign [pin_center $bterm] x y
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
      utl::info FLW 956 "Buffered input $name"
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![is_buffer [$driver getInst]]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -location [list $x $y] -buffer_name eco_port -load_pins [get_ports $name]
      utl::info FLW 957 "Buffered output $name"
    }
  }
}

# Repair hold at both corners with a small margin, then setup with a margin too. With none, paths in u_wht1 closed at
# 0.00 ns here came out at -0.015 ns in flat timing (run top-eco-2).
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
report_worst_slack -max
report_worst_slack -min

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
utl::info FLW 958 "[llength $changed] new or resized cells"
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
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 959 "Rerouting [llength $touched] nets"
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
