# Partition slacks, flat or with the model pair

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
set instances $::env(COMPARE_INSTANCES)
set start [clock seconds]
set failures {}

proc progress {text} {
  puts "compare views $::side $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

proc fail {reason} {
  lappend ::failures $reason
  puts "compare views $::side $::corner: $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "compare views $::side $::corner: FAIL"
    exit 1
  }
  puts "compare views $::side $::corner: PASS"
  exit 0
}

# Read the corner's libraries, and on the model side the pair in place of the partition's netlist
foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}
if {$side eq "model"} {
  read_liberty -min $::env(COMPARE_EARLY)
  read_liberty -max $::env(COMPARE_LATE)
  foreach kind {early late} {
    if {[get_lib_cells -quiet carrier_demod_${corner}_$kind/carrier_demod] eq ""} {
      fail "the $kind model has no cell carrier_demod in a library carrier_demod_${corner}_$kind"
    }
  }
}
read_verilog $::env(COMPARE_TOP_NETLIST)
if {$side eq "flat"} {
  read_verilog $::env(COMPARE_CARRIER_NETLIST)
}
link_design demod_top

# Check the partition instances and the leaf cells
set found {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "carrier_demod"} {
    lappend found [get_full_name $cell]
  }
}
if {[lsort $found] ne [lsort $instances]} {
  fail "the top holds carrier_demod as [lsort $found], not as [lsort $instances]"
}
foreach name $found {
  if {[get_property [get_cells $name] is_hierarchical] != ($side eq "flat")} {
    fail "$name is [expr {$side eq "flat" ? "not linked to the partition's netlist" : "not linked to the model"}]"
  }
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr unlinked
  }
}
if {$unlinked} {
  fail "$unlinked leaf instances have no Liberty cell"
}
if {[llength $failures]} {
  finish
}
progress "linked"

# Read the top's parasitics, and flat the partition's into each instance
read_spef $::env(COMPARE_TOP_SPEF)
if {$side eq "flat"} {
  foreach name $instances {
    read_spef -path $name $::env(COMPARE_CARRIER_SPEF)
  }
}

# Check that every loaded driver is annotated
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $out/${side}_annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "the parasitic annotation report could not be read"
}
set section ""
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    if {$kind eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partially annotated (see ${side}_annotation.rpt)"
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
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
}
if {[llength $failures]} {
  finish
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
progress "parasitics and constraints read"

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "unreadable slack $value"
    return -
  }
  return [format %.5f $value]
}

# Find the worst slack through every partition pin for each data edge at the pin. Vertex slacks are not used,
# because with clock reconvergence pessimism removal they differed from the worst path through the same pin by up to
# 0.25 ns either way. Every path end is read before the next query, since a later search frees it.
set lines [list "# Written by scripts/compare_views.tcl: worst slack (ns) through each partition pin, $side side at $corner"]
lappend lines "# instance pin direction edge max_slack min_slack max_endpoint min_endpoint"
set timed 0
foreach name $instances {
  foreach pin [lsort -dictionary -index 0 [lmap pin [get_pins $name/*] {list [get_full_name $pin] $pin}]] {
    lassign $pin full pin
    set port [file tail $full]
    if {$port eq "clk_demod"} {
      continue
    }
    set direction [get_property $pin direction]
    if {[$pin is_pwr_gnd] || $direction in {power ground}} {
      continue
    }
    if {$direction ni {input output}} {
      fail "$full is a pin of direction $direction"
      continue
    }
    foreach edge {rise fall} {
      set worst [dict create max {} min {}]
      foreach path_end [find_timing_paths -${edge}_through $pin -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set min_max [$path_end min_max]
        set slack [get_property $path_end slack]
        set previous [dict get $worst $min_max]
        if {![llength $previous] || $slack < [lindex $previous 0]} {
          dict set worst $min_max [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
      }
      set row [list $name $port $direction $edge]
      foreach min_max {max min} {
        lappend row [slack_text [lindex [dict get $worst $min_max] 0]]
      }
      foreach min_max {max min} {
        set endpoint [lindex [dict get $worst $min_max] 1]
        lappend row [expr {$endpoint eq "" ? "-" : $endpoint}]
      }
      if {[lindex $row 4] ne "-" || [lindex $row 5] ne "-"} {
        incr timed
      }
      lappend lines [join $row " "]
    }
  }
  progress "$name: pins searched"
}
set stream [open $out/${side}_arcs.txt w]
puts $stream [join $lines \n]
close $stream
progress "[expr {[llength $lines] - 2}] pin edges, $timed timed"

# Find the worst path to every endpoint of the top. An endpoint can be in more than one path group, so the worst of
# its paths is kept. A path crosses a partition when one of its points is a pin of an instance or inside it.
set patterns [lmap name $instances {string cat $name /*}]
proc inside {pin_name} {
  foreach pattern $::patterns {
    if {[string match $pattern $pin_name]} {
      return 1
    }
  }
  return 0
}
set lines [list "# Written by scripts/compare_views.tcl: worst path to each endpoint of the top, $side side at $corner"]
lappend lines "# endpoint kind slack crosses startpoint"
foreach min_max {max min} {
  set begin [clock seconds]
  set worst {}
  set path_ends [find_timing_paths -path_delay $min_max -group_path_count 100000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[inside $endpoint]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} {
      continue
    }
    set crosses 0
    set points [get_property $path_end points]
    foreach point $points {
      if {[inside [get_full_name [get_property $point pin]]]} {
        set crosses 1
        break
      }
    }
    set startpoint [get_full_name [get_property [lindex $points 0] pin]]
    dict set worst $endpoint [list $slack $crosses $startpoint]
  }
  set crossing 0
  dict for {endpoint entry} $worst {
    lassign $entry slack crosses startpoint
    incr crossing $crosses
    lappend lines "$endpoint $min_max [slack_text $slack] $crosses $startpoint"
  }
  progress "$min_max: [llength $path_ends] path ends, [dict size $worst] endpoints of the top, $crossing crossing\
    ([expr {[clock seconds] - $begin}] s)"
  if {![dict size $worst]} {
    fail "no $min_max path ends at the top"
  }
}
set stream [open $out/${side}_endpoints.txt w]
puts $stream [join $lines \n]
close $stream
finish
