# Hand-off timing model of demod_top in a wrapper

set corner $::env(INTEGRATOR_CORNER)
set out $::env(INTEGRATOR_OUT)

proc check {text} {
  puts "integrator check liberty $::corner: $text"
}

# Read the approved cells, whose buffer drives the inputs, and the block's model pair
read_liberty $::env(INTEGRATOR_CELL_LIBERTY)
read_liberty -min $::env(INTEGRATOR_BLOCK_EARLY)
read_liberty -max $::env(INTEGRATOR_BLOCK_LATE)
read_verilog $::env(INTEGRATOR_WRAPPER)
link_design demod_wrapper
check "linked demod_wrapper to [file tail $::env(INTEGRATOR_BLOCK_EARLY)] and [file tail $::env(INTEGRATOR_BLOCK_LATE)]"

# Read each clock's reference pin and its arrival at this corner
set file [open $::env(INTEGRATOR_REFERENCES)]
set rows [split [string trim [read $file]] \n]
close $file
set columns [lrange [lindex $rows 0] 1 end]
set arrival {}
foreach row [lrange $rows 1 end] {
  set fields {}
  foreach column $columns value $row {
    dict set fields $column $value
  }
  if {[dict get $fields level] eq "demod_top" && [dict get $fields mode] eq "func"} {
    dict set arrival [dict get $fields clock] [list [dict get $fields pin] [dict get $fields ${corner}_pin_ns]]
  }
}
if {![dict size $arrival]} {
  error "no reference pin of demod_top's functional mode in $::env(INTEGRATOR_REFERENCES)"
}

# Adapt the functional constraints to the wrapper. The model's arcs count from its clock pin, so each port delay
# counts from the clock there, with the reference pin's arrival added to an input delay and taken from an output
# delay. An input bounded only from the block's own pin, ignoring clock latency, is asynchronous and asks nothing of
# the wrapper, and the model gives it no arc. Other constraints on objects inside the block are already in the
# model's arcs and are left out.
set file [open $::env(INTEGRATOR_SDC)]
set lines [split [read $file] \n]
close $file
set adapted [list "# [file tail $::env(INTEGRATOR_SDC)] adapted to demod_wrapper at corner $corner by scripts/integrator_liberty.tcl"]
set moved 0
set dropped 0
set asynchronous {}
foreach line $lines {
  if {[string index [string trimright $line] end] eq "\\"} {
    error "continued line, which the adaptation can't read: $line"
  }
  if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\] (-max|-min) (\S+) (.+)$} \
         $line -> command clock pin side value objects]} {
    if {![dict exists $arrival $clock] || [lindex [dict get $arrival $clock] 0] ne $pin} {
      error "reference pin $pin of $clock is not in $::env(INTEGRATOR_REFERENCES)"
    }
    set offset [lindex [dict get $arrival $clock] 1]
    set value [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
    lappend adapted "$command -clock $clock $side [format %.3f $value] $objects"
    incr moved
  } elseif {[regexp -- {-reference_pin} $line] && ![regexp {^\s*#} $line]} {
    error "port delay in a form that the adaptation can't read: $line"
  } elseif {[regexp {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports (\S+)\] -to \[get_pins [^\]]+\]$} $line \
               -> port]} {
    lappend adapted "# asynchronous, bounded from the block's pin inside: $line"
    lappend asynchronous $port
  } elseif {[regexp {^set_false_path -hold -from \[get_ports (\S+)\] -to \[get_pins [^\]]+\]$} $line -> port]} {
    lappend adapted "# asynchronous, bounded from the block's pin inside: $line"
  } elseif {[regexp {reference_pin|get_pins|get_cells|get_nets} $line] && ![regexp {^\s*#} $line]} {
    lappend adapted "# inside the model: $line"
    incr dropped
  } else {
    lappend adapted $line
  }
}
set sdc $out/demod_wrapper.$corner.sdc
set file [open $sdc w]
puts $file [join $adapted \n]
close $file
check "$moved port delays moved to the block's clock pin, $dropped constraints inside the block left out"
if {[llength $asynchronous]} {
  check "asynchronous inputs: [join [lsort -unique $asynchronous] {, }]"
}
set file [open $out/asynchronous.$corner w]
puts $file [join [lsort -unique $asynchronous] \n]
close $file
read_sdc $sdc
check "read [file tail $sdc]"

# Check the constraints
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set findings [string trim $findings]
if {$findings ne ""} {
  puts $findings
  error "check_setup reports [llength [split $findings \n]] lines"
}
check "check_setup is clean"
check "worst slack setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# Write each port's slacks with the constraints' derates, under which the pair's arcs are read. A port that case
# analysis holds constant has no arc.
if {[info exists ::env(INTEGRATOR_SLACKS)]} {
  set file [open $::env(INTEGRATOR_SLACKS) w]
  puts $file "# port slacks of demod_wrapper on the model pair at corner $corner, written by scripts/integrator_liberty.tcl"
  foreach port [get_ports *] {
    set state [expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} ? "constant" : "-"}]
    set row [list [get_full_name $port] [get_property $port direction] $state]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend row [get_property $port $property]
    }
    puts $file [join $row]
  }
  close $file
  check "port slacks written"
}
check PASS
