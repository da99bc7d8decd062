# Port characterization of one level at one corner

set design $::env(CHAR_DESIGN)
set corner $::env(CHAR_CORNER)
set out $::env(CHAR_OUT)
set start [clock seconds]

proc progress {text} {
  puts "characterize $::design $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read the corner's libraries and the level's netlists, the partitions' included
foreach library $::env(CHAR_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CHAR_NETLISTS) {
  read_verilog $netlist
}
link_design $design
# Read the parasitics, and check that every driver with a load has them
proc annotate {spef} {
  read_spef $spef
  foreach {path instance_spef} $::env(CHAR_INSTANCE_SPEFS) {
    read_spef -path $path $instance_spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "the parasitic annotation report could not be read"
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
    error "$partial drivers are partially annotated"
  }
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set loaded [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] > 0}]
    } else {
      set loaded [expr {[get_nets -quiet -of_objects [get_pins $name]] ni {"" NULL}}]
    }
    if {$loaded} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers with a load have no parasitics, such as [lrange $unannotated 0 4]"
  }
}

# The output loads are capacitors at the ports in copies of the parasitics, since set_load on a port whose net
# has parasitics counts only where it exceeds the whole net
set load_spefs $::env(CHAR_LOAD_SPEFS)
set data_slews $::env(CHAR_DATA_SLEWS)
set points [expr {max([llength $data_slews], [llength $load_spefs] / 2)}]
set indices $::env(CHAR_POINTS)
if {$indices eq "all"} {
  set indices {}
  for {set index 0} {$index < $points} {incr index} {
    lappend indices $index
  }
}
proc load_index {index} {
  expr {min($index, [llength $::load_spefs] / 2 - 1)}
}
annotate [lindex $load_spefs [expr {2 * [load_index [lindex $indices 0]] + 1}]]
progress "linked and annotated"

# Read the functional constraints with every port delay at 0 from its own clock. Drivers, loads and uncertainty
# are the reader's, so they are left out. Each port keeps the clock that its budget names.
rename set_input_delay sta_set_input_delay
rename set_output_delay sta_set_output_delay
set port_clock {}
proc port_delay {command arguments} {
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {[lsearch -exact $arguments -clock] < 0 || [get_clocks -quiet $clock] eq ""} {
    error "$command without a known clock: $arguments"
  }
  foreach port [lindex $arguments end] {
    set name [get_full_name $port]
    if {[dict exists $::port_clock $name] && [dict get $::port_clock $name] ne $clock} {
      error "$name has budgets on two clocks"
    }
    dict set ::port_clock $name $clock
  }
}
proc set_input_delay {args} { port_delay set_input_delay $args }
proc set_output_delay {args} { port_delay set_output_delay $args }
foreach command {set_driving_cell set_load set_clock_uncertainty} {
  rename $command sta_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(CHAR_SDC)
set_propagated_clock [all_clocks]
foreach command {set_input_delay set_output_delay set_driving_cell set_load set_clock_uncertainty} {
  rename $command {}
  rename sta_$command $command
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set inputs {}
set outputs {}
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend inputs $name
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs $name
  }
}
progress "[llength $inputs] inputs and [llength $outputs] outputs on clocks [join $clock_ports {, }]"

# Check that no path runs from an input to an output, which the model could not hold
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -path_delay min_max -group_path_count 10]
if {[llength $through]} {
  error "[llength $through] paths run from an input to an output, such as\
    [get_full_name [get_property [lindex $through 0] startpoint]] to [get_full_name [get_property [lindex $through 0] endpoint]]"
}

# Write the pin capacitances, the net's wire and load pins as the driver outside sees them
set file [open $out w]
puts $file "# characterize.tcl $design $corner"
foreach clock [all_clocks] {
  puts $file "clock [get_name $clock] [get_full_name [get_property $clock sources]] [get_property $clock period]"
}
foreach port [get_ports *] {
  puts $file "port [get_full_name $port] [get_property $port direction]"
}
foreach name [lmap port [all_inputs] {get_full_name $port}] {
  sta::redirect_string_begin
  report_net -digits 6 $name
  set report [sta::redirect_string_end]
  if {[regexp {Total capacitance: ([0-9.e+]+)-([0-9.e+]+)\s} $report -> low high]} {
  } elseif {[regexp {Total capacitance: ([0-9.e+]+)\s} $report -> low]} {
    set high $low
  } else {
    error "no total capacitance for $name in: $report"
  }
  puts $file "capacitance $name $low $high"
}
dict for {name clock} $port_clock {
  puts $file "budget $name $clock"
}

# Keep the ports that a constrained path starts or ends at. An unloaded input reads a slack of 0 at first.
set timed_inputs {}
foreach name $inputs {
  if {[llength [find_timing_paths -from [get_ports $name] -path_delay min_max -group_path_count 1]]} {
    lappend timed_inputs $name
  }
}
set timed_outputs {}
foreach name $outputs {
  if {[llength [find_timing_paths -to [get_ports $name] -path_delay min_max -group_path_count 1]]} {
    lappend timed_outputs $name
  }
}
progress "[llength $timed_inputs] inputs and [llength $timed_outputs] outputs have paths"

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc period {name} {
  get_property [get_clocks [dict get $::port_clock $name]] period
}

# Clock-to-output at one point without derates, to check that the derated arrivals divide exactly
set clock_slews $::env(CHAR_CLOCK_SLEWS)
set loads {}
foreach {load spef} $load_spefs {
  lappend loads $load
}
set derates {early 0.95 late 1.05}
unset_timing_derate
set_input_transition [lindex $clock_slews 0] [get_ports $clock_ports]
set nominal {}
foreach name $timed_outputs {
  foreach edge {rise fall} {
    dict set nominal $name,$edge [list [expr {[period $name] - [get_property [get_ports $name] slack_max_$edge]}] \
      [get_property [get_ports $name] slack_min_$edge]]
  }
}
foreach type {cell_delay net_delay} {
  set_timing_derate -early -$type [dict get $derates early]
  set_timing_derate -late -$type [dict get $derates late]
}
progress "nominal clock-to-output written"

# Sweep the output load and the data slew together against the clock slew. No path joins an input to an output,
# so one pass serves both tables.
set pass 0
set annotated [load_index [lindex $indices 0]]
foreach index $indices {
  set data_slew [lindex $data_slews [expr {min($index, [llength $data_slews] - 1)}]]
  set load_index [load_index $index]
  set load [lindex $loads $load_index]
  if {$load_index != $annotated} {
    annotate [lindex $load_spefs [expr {2 * $load_index + 1}]]
    set annotated $load_index
  }
  set_input_transition $data_slew [get_ports $timed_inputs]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach name $timed_inputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {[finite $setup]} {
          puts $file "setup $name $edge $clock_slew $data_slew [format %.6f [expr {[period $name] - $setup}]]"
        }
        if {[finite $hold]} {
          puts $file "hold $name $edge $clock_slew $data_slew [format %.6f [expr {-$hold}]]"
        }
      }
    }
    foreach name $timed_outputs {
      set port [get_ports $name]
      foreach edge {rise fall} {
        set late [expr {([period $name] - [get_property $port slack_max_$edge]) / [dict get $derates late]}]
        set early [expr {[get_property $port slack_min_$edge] / [dict get $derates early]}]
        if {$pass == 0} {
          lassign [dict get $nominal $name,$edge] nominal_late nominal_early
          if {abs($late - $nominal_late) > 1e-4 || abs($early - $nominal_early) > 1e-4} {
            error "derated clock-to-output of $name $edge does not divide to the nominal:\
              late $late against $nominal_late, early $early against $nominal_early"
          }
        }
        puts $file "output $name $edge $clock_slew $load [format %.6f $early] [format %.6f $late]\
          [format %.6f [get_property $port slew_min_$edge]] [format %.6f [get_property $port slew_max_$edge]]"
      }
    }
    incr pass
  }
  progress "data slew $data_slew and load $load done"
}

# Repeat the first point with the reference drivers on the timed inputs. An ideal edge at a pin misses the driver's
# resistance charging the whole port net, which delays the first cells inside in any real context.
if {[lindex $indices 0] == 0} {
  set driver_slew $::env(CHAR_DRIVER_SLEW)
  if {$annotated != 0} {
    annotate [lindex $load_spefs 1]
  }
  foreach {driver ports} [list $::env(CHAR_CLOCK_DRIVER) $clock_ports $::env(CHAR_DATA_DRIVER) $timed_inputs] {
    set_driving_cell -lib_cell $driver -pin X -input_transition_rise $driver_slew -input_transition_fall $driver_slew \
      [get_ports $ports]
  }
  foreach name $timed_inputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {[finite $setup]} {
        puts $file "driven setup $name $edge [format %.6f [expr {[period $name] - $setup}]]"
      }
      if {[finite $hold]} {
        puts $file "driven hold $name $edge [format %.6f [expr {-$hold}]]"
      }
    }
  }
  set load [lindex $loads 0]
  foreach name $timed_outputs {
    set port [get_ports $name]
    foreach edge {rise fall} {
      set late [expr {([period $name] - [get_property $port slack_max_$edge]) / [dict get $derates late]}]
      set early [expr {[get_property $port slack_min_$edge] / [dict get $derates early]}]
      puts $file "driven output $name $edge $load [format %.6f $early] [format %.6f $late]"
    }
  }
  puts $file "drivers $::env(CHAR_CLOCK_DRIVER) $::env(CHAR_DATA_DRIVER) $driver_slew"
  progress "inputs driven by their reference drivers at $driver_slew ns"
}
close $file
progress "wrote [file tail $out] in $pass passes"
