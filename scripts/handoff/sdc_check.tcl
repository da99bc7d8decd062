# Read a hand-off SDC in a fresh session

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_sdc $::env(HANDOFF_SDC)
set name [file tail $::env(HANDOFF_SDC)]

# Check that every reference pin is the clock pin of a register
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set file [open $::env(HANDOFF_SDC)]
set pins [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]
close $file
set failed 0
foreach pin [lsort -unique $pins] {
  regexp {\{([^\}]+)\}} $pin -> pin
  if {![dict exists $registers $pin]} {
    puts "handoff $name: reference pin $pin is no register clock pin"
    set failed 1
  }
}
if {![llength $pins]} {
  puts "handoff $name: no reference pin found"
  set failed 1
}

# Check the constraints, as an integrator's first session would
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set findings [string trim $findings]
if {$findings ne ""} {
  puts $findings
  puts "handoff $name: check_setup reports [llength [split $findings \n]] lines"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "handoff $name: read cleanly with [llength [lsort -unique $pins]] reference pins"
