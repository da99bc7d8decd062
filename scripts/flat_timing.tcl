# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set margin $::env(FLAT_MARGIN)
set out $::env(FLAT_OUT)
set start [clock seconds]
set failures {}

proc progress {text} {
  puts "flat timing $::mode $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

proc fail {reason} {
  lappend ::failures $reason
  puts "flat timing $::mode $::corner: $reason"
}

proc save {name text} {
  set file [open $::out/$name w]
  puts $file $text
  close $file
}

# Read the corner's libraries
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# Read both levels and link the top
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_CARRIER_NETLIST)
link_design demod_top
progress "linked"

# Check that every partition instance links to the partition's netlist
foreach name $instances {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "carrier_demod"} {
    fail "$name is not linked to module carrier_demod"
  }
}
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_full_name $cell] ni $instances} {
      fail "unexpected hierarchical instance [get_full_name $cell] of [get_property $cell ref_name]"
    }
    continue
  }
  incr leaves
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, such as [lrange $unlinked 0 4]"
}
progress "$leaves leaf instances, partitions [join $instances {, }]"

# Read the top's parasitics, then the partition's into each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(FLAT_CARRIER_SPEF)
}
progress "parasitics read"

# Check that every driver is annotated. A driver on no net (the tree's dummy loads) or an input port that reaches
# nothing has no parasitics and is let pass.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
save annotation.rpt $annotation
set unannotated {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    if {$kind eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partially annotated (see annotation.rpt)"
    }
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[get_ports -quiet $name] ne ""} {
      set loaded [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
      set loaded [expr {[get_nets -quiet -of_objects [get_pins $name]] ni {"" NULL}}]
    }
    if {$loaded} {
      lappend unannotated $name
    }
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# Stop before timing when the design or its parasitics are incomplete
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL"
  exit 1
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
progress "constraints read"

# Clock balance: the mean clock arrival at each partition's registers against the mean at the top's own registers,
# for every clock that reaches both. The registers and their arrivals (midway between early and late) are those that
# the constraints' port budgets count from. Flat, the block should have one register reference.
set balance_limit $::env(FLAT_BALANCE_LIMIT)
set balance_lines [list [format "%-10s %-10s %8s %12s %12s %12s" clock group registers mean_ns offset_ns root_ns]]
set balance_worst 0.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] - pins means
  if {![dict size $pins]} {
    fail "clock $name reaches no register with a propagated arrival"
    continue
  }
  set groups {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set group top
    foreach instance $instances {
      if {[string match $instance/* $label]} {
        set group $instance
      }
    }
    foreach time [dict values $corners] {
      dict lappend groups $group [sta::time_sta_ui $time]
    }
  }
  if {![dict exists $groups top]} {
    fail "clock $name reaches no register of the top"
    continue
  }
  set top_values [dict get $groups top]
  set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {$mean - $top_mean}]

    # Give the arrival at the partition's first clock buffer too, which its own tree follows
    set pin_arrival "-"
    set first {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $group/$name]] {
      if {![llength [$load vertices]]} {
        continue
      }
      set times [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1]
      if {[dict exists $times $name]} {
        set time [sta::time_sta_ui [lindex [dict get $times $name] 1]]
        if {[get_property $load direction] eq "input" && [string match $group/* [get_full_name $load]]} {
          lappend first $time
        }
      }
    }
    if {[llength $first]} {
      set pin_arrival [format %.3f [tcl::mathfunc::min {*}$first]]
    }
    lappend balance_lines [format "%-10s %-10s %8d %12.3f %12.3f %12s" $name $group [llength $values] $mean $offset \
      $pin_arrival]
    set ::balance($name,$group) $offset
    if {abs($offset) > abs($balance_worst)} {
      set balance_worst $offset
    }
    if {abs($offset) > $balance_limit} {
      fail "clock $name: registers of $group are clocked [format %+.3f $offset] ns from the top's mean, beyond [format %.3f $balance_limit] ns (see balance.rpt)"
    }
  }
}
save balance.rpt [join $balance_lines \n]
progress "clock balance: largest offset of a partition's registers from the top's [format %+.3f $balance_worst] ns"

# Check the constraints. Flat, the partitions' endpoints must be constrained as well as the top's. Ports without a
# delay are only listed, since the top's own sign-off judges its port budgets.
with_output_to_variable findings {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
with_output_to_variable ports { check_setup -verbose -no_input_delay -no_output_delay }
save check_setup.rpt "$findings\n$ports"
set findings [string trim $findings]
set finding_lines [expr {$findings eq "" ? 0 : [llength [split $findings \n]]}]
if {$finding_lines} {
  fail "check_setup reports $finding_lines lines (see check_setup.rpt)"
}
progress "constraints checked"

# Report the worst paths of each group
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $out/setup.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/hold.rpt
progress "setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"

# Report the worst paths through the partitions' pins. Each search through these pins is slow, so the worst slack is
# read back from the report rather than searched for again.
set boundary [get_pins -of_objects [get_cells $instances]]
set crossing {}
foreach {side name} {max setup min hold} {
  report_checks -through $boundary -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/crossing_$name.rpt
  set file [open $out/crossing_$name.rpt]
  set worst "none"
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  close $file
  dict set crossing $name $worst
}
progress "through the partitions' pins: setup [dict get $crossing setup] ns, hold [dict get $crossing hold] ns"

# Judge the slack against the margin
foreach {name slack} [list setup $setup hold $hold] {
  if {$slack < $margin} {
    fail "$name slack [format %.3f $slack] ns is below [format %.3f $margin] ns (see $name.rpt)"
  }
}

# Write the summary
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set lines [list "mode $mode" "corner $corner" "setup_slack_ns [format %.3f $setup]" "hold_slack_ns [format %.3f $hold]"]
lappend lines "crossing_setup_slack_ns [dict get $crossing setup]" "crossing_hold_slack_ns [dict get $crossing hold]"
lappend lines "check_setup_lines $finding_lines" "balance_offset_ns [format %.3f $balance_worst]"
lappend lines "result $result"
foreach reason $failures {
  lappend lines "reason $reason"
}
save summary.txt [join $lines \n]

puts "flat timing $mode $corner: $result"
if {[llength $failures]} {
  exit 1
}
