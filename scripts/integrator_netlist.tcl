# Port slacks of demod_top from its netlist in the test wrapper

set corner $::env(INTEGRATOR_CORNER)
set partitions $::env(INTEGRATOR_PARTITIONS)
set start [clock seconds]

proc check {text} {
  puts "integrator check netlist $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

# Read the corner's cells and SRAMs, then the wrapper, the block and its partitions
foreach library $::env(INTEGRATOR_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(INTEGRATOR_WRAPPER)
foreach netlist $::env(INTEGRATOR_NETLISTS) {
  read_verilog $netlist
}
link_design demod_wrapper

# Check that the block and each partition link to their netlists
set block [get_cells -quiet u_demod]
if {$block eq "" || ![get_property $block is_hierarchical] || [get_property $block ref_name] ne "demod_top"} {
  error "u_demod is not linked to module demod_top"
}
foreach name $partitions {
  set cell [get_cells -quiet u_demod/$name]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "carrier_demod"} {
    error "u_demod/$name is not linked to module carrier_demod"
  }
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
check "linked demod_wrapper with u_demod and u_demod/{[join $partitions ,]} flat"

# Read the wrapper's ideal port wires, then the block's parasitics and the partition's into each instance
read_spef $::env(INTEGRATOR_WRAPPER_SPEF)
read_spef -path u_demod $::env(INTEGRATOR_SPEF)
foreach name $partitions {
  read_spef -path u_demod/$name $::env(INTEGRATOR_PARTITION_SPEF)
}
check "read [file tail $::env(INTEGRATOR_SPEF)] and [file tail $::env(INTEGRATOR_PARTITION_SPEF)]"

# Check that every driver with a load is fully annotated. The tree's dummy loads drive no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "the parasitic annotation report could not be read"
}
if {$partial > 0} {
  error "$partial drivers are partially annotated"
}
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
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
check "every driver with a load has parasitics"

# Read the wrapper's constraints, which the model side reads too, then the block's own constraints that the
# adaptation set aside. Those are applied inside u_demod, so that their object patterns find the block's cells and
# pins as they do on the block alone.
set sdc $::env(INTEGRATOR_SDC)
read_sdc $sdc
set file [open $sdc]
set inside {}
foreach line [split [read $file] \n] {
  if {[regexp {^# inside the model: (.+)$} $line -> command]} {
    lappend inside $command
  }
}
close $file
if {![llength $inside]} {
  error "no constraints inside the block in [file tail $sdc]"
}
current_instance u_demod
foreach command $inside {
  eval $command
}
current_instance
check "read [file tail $sdc] and [llength $inside] constraints inside u_demod"

# Report the clock arrival at each reference pin, which the adapted port delays assume
set file [open $::env(INTEGRATOR_REFERENCES)]
set rows [split [string trim [read $file]] \n]
close $file
set columns [lrange [lindex $rows 0] 1 end]
foreach row [lrange $rows 1 end] {
  set fields {}
  foreach column $columns value $row {
    dict set fields $column $value
  }
  if {[dict get $fields level] ne "demod_top" || [dict get $fields mode] ne "func"} {
    continue
  }
  set pin [get_pins u_demod/[dict get $fields pin]]
  set midway [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  check "[dict get $fields clock] arrives at [dict get $fields pin] at [format %.3f $midway] ns,\
    [format %+.3f [expr {$midway - [dict get $fields ${corner}_pin_ns]}]] ns from the hand-off's figure"
}

# Write each port's slacks with the constraints' derates. A port that case analysis holds constant has no arc. An
# input that reaches nothing inside the block is marked, because the reader gives its dangling port a slack from a
# required time of 0.
set file [open $::env(INTEGRATOR_SLACKS) w]
puts $file "# port slacks of demod_wrapper on demod_top's netlist at corner $corner, written by scripts/integrator_netlist.tcl"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set state [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} ? "constant" : "-"}]
  if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets u_demod/$name]]]} {
    set state unloaded
  }
  set row [list $name [get_property $port direction] $state]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $port $property]
  }
  puts $file [join $row]
}
close $file
check "port slacks written"
check PASS
