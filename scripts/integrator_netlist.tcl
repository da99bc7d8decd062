# Port slacks of demod_top from its hand-off netlist

set corner $::env(INTEGRATOR_CORNER)

proc check {text} {
  puts "integrator check netlist $::corner: $text"
}

# Read the corner's cells, SRAMs and partition model, then the block with its parasitics and constraints
foreach library $::env(INTEGRATOR_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(INTEGRATOR_NETLIST)
link_design demod_top
read_spef $::env(INTEGRATOR_SPEF)
read_sdc $::env(INTEGRATOR_SDC)
check "read demod_top with [file tail $::env(INTEGRATOR_SPEF)] and [file tail $::env(INTEGRATOR_SDC)]"

# Check that every driver with a load has parasitics. The tree's dummy loads drive no net, and the unused AHB-Lite
# inputs reach nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  error "the parasitic annotation report could not be read"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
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
check "every driver with a load has parasitics"

# Write each port's worst slacks without derates, which the model leaves out. An input that reaches nothing has no
# arc in the model and no path here.
unset_timing_derate
set file [open $::env(INTEGRATOR_SLACKS) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    puts $file "$name input INF INF"
    continue
  }
  puts $file "$name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
close $file
check "port slacks without derates written"
check PASS
