# Effective capacitance of a block's input nets

foreach library $::env(PROBE_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(PROBE_VERILOG)
link_design probe
read_spef $::env(PROBE_SPEF)
set_input_transition $::env(PROBE_SLEW) [all_inputs]

# Read the reference driver's effective load on each net, rising and falling
set file [open $::env(PROBE_OUT) w]
set ports [open $::env(PROBE_VERILOG).ports]
foreach line [split [string trim [read $ports]] \n] {
  lassign $line port driver
  sta::redirect_string_begin
  report_dcalc -from [get_pins $driver/A] -to [get_pins $driver/X] -digits 6
  set report [sta::redirect_string_end]
  set values [regexp -all -inline {Ceff=([0-9.e+-]+)} $report]
  if {[llength $values] != 4} {
    error "no effective capacitance of both edges for $port in: $report"
  }
  puts $file "effective $port [lindex $values 1] [lindex $values 3]"
}
close $ports
close $file
puts "pin probe: wrote [file tail $::env(PROBE_OUT)]"
