# Timing model pair as a reader takes it

set reader $::env(PAIR_READER)
set early $::env(PAIR_EARLY)
set late $::env(PAIR_LATE)
set expect_early [expr {[info exists ::env(PAIR_EXPECT_EARLY)] ? $::env(PAIR_EXPECT_EARLY) : $early}]
set expect_late [expr {[info exists ::env(PAIR_EXPECT_LATE)] ? $::env(PAIR_EXPECT_LATE) : $late}]
set out $::env(PAIR_OUT)
set derate_early 0.95
set derate_late 1.05
set tolerance 0.001
set tool [expr {[llength [info commands ord::openroad_version]] ? "openroad" : "sta"}]

proc progress {text} {
  puts "pair read $::tool $::reader: $text"
}

# Read a Liberty file into the cell's name, its buses, its pins' directions and its clock-to-output tables, each
# table as its variables, indices and rows of values
proc read_model {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set model [dict create cell "" buses {} pins {} capacitances {} tables {}]
  set types {}
  set templates {}
  set stack {}
  set position 0
  set length [string length $text]
  while {$position < $length} {
    if {[regexp -start $position -indices {\A(?:\s+|/\*.*?\*/|\\\n)} $text span]} {
      set position [expr {[lindex $span 1] + 1}]
      continue
    }
    if {[regexp -start $position -indices {\A(\w+)\s*\(([^)]*)\)\s*\{} $text span kind name]} {
      lappend stack [dict create kind [string range $text {*}$kind] \
        name [string trim [string range $text {*}$name] "\" "] attributes {} complex {} children {}]
    } elseif {[regexp -start $position -indices {\A(\w+)\s*\(((?:[^()";]|"[^"]*")*)\)\s*;} $text span key value]} {
      set group [lindex $stack end]
      dict set group complex [string range $text {*}$key] [string range $text {*}$value]
      lset stack end $group
    } elseif {[regexp -start $position -indices {\A(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;} $text span key value]} {
      set group [lindex $stack end]
      dict set group attributes [string range $text {*}$key] [string trim [string range $text {*}$value] "\" "]
      lset stack end $group
    } elseif {[regexp -start $position -indices {\A\}} $text span]} {
      if {![llength $stack]} {
        error "unbalanced braces in $path at offset $position"
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set kind [dict get $group kind]
      set name [dict get $group name]
      set attributes [dict get $group attributes]
      set complex [dict get $group complex]
      switch -- $kind {
        lu_table_template {
          dict set templates $name $group
        }
        type {
          dict set types $name [list [dict get $attributes bit_from] [dict get $attributes bit_to]]
        }
        cell {
          dict set model cell $name
        }
        bus {
          dict set model buses $name [dict get $types [dict get $attributes bus_type]]
        }
        cell_rise - cell_fall {
          set parent [lindex $stack end]
          set template [expr {$name eq "scalar" ? {} : [dict get $templates $name]}]
          set variables {}
          set indices {}
          foreach number {1 2} {
            if {$template ne "" && [dict exists $template attributes variable_$number]} {
              lappend variables [dict get $template attributes variable_$number]
              set index [expr {[dict exists $complex index_$number] ? [dict get $complex index_$number] \
                : [dict get $template complex index_$number]}]
              lappend indices [regexp -all -inline {[-+0-9.eE]+} $index]
            }
          }
          set rows {}
          foreach row [regexp -all -inline {"[^"]*"} [dict get $complex values]] {
            lappend rows [regexp -all -inline {[-+0-9.eE]+} $row]
          }
          dict set parent children $kind [list $variables $indices $rows]
          lset stack end $parent
        }
        timing {
          set parent [lindex $stack end]
          if {[dict exists $attributes timing_type] && [dict get $attributes timing_type] eq "rising_edge"} {
            foreach edge {rise fall} {
              if {![dict exists $group children cell_$edge]} {
                error "clock-to-output arc of [dict get $parent name] in $path has no cell_$edge table"
              }
              dict lappend parent arcs [list [dict get $attributes related_pin] $edge \
                [dict get $group children cell_$edge]]
            }
          }
          lset stack end $parent
        }
        pin {
          dict set model pins $name [dict get $attributes direction]
          if {[dict exists $attributes capacitance]} {
            dict set model capacitances $name [dict get $attributes capacitance]
          }
          if {[dict exists $group arcs]} {
            foreach arc [dict get $group arcs] {
              set key $name,[lindex $arc 1]
              if {[dict exists $model tables $key]} {
                error "$name in $path has two clock-to-output arcs for a [lindex $arc 1] edge"
              }
              dict set model tables $key [list $name {*}$arc]
            }
          }
        }
      }
    } else {
      error "unreadable Liberty in $path at offset $position: [string range $text $position [expr {$position + 40}]]"
    }
    set position [expr {[lindex $span 1] + 1}]
  }
  if {[llength $stack]} {
    error "unbalanced braces at the end of $path"
  }
  if {[dict get $model cell] eq "" || ![dict size [dict get $model tables]]} {
    error "no cell with clock-to-output arcs in $path"
  }
  return $model
}

# Look a table up at an index point of its own: position of the clock slew and of the load in its indices
proc lookup {table slew load} {
  lassign $table variables indices rows
  set row 0
  set column 0
  for {set number 1} {$number <= [llength $variables]} {incr number} {
    set variable [lindex $variables $number-1]
    set index [lindex $indices $number-1]
    switch -- $variable {
      input_net_transition { set value $slew }
      total_output_net_capacitance { set value $load }
      default { error "unexpected table variable $variable" }
    }
    set position -1
    for {set i 0} {$i < [llength $index]} {incr i} {
      if {abs([lindex $index $i] - $value) < 1e-9} {
        set position $i
      }
    }
    if {$position < 0} {
      return ""
    }
    if {$number == 1 && [llength $variables] == 2} {
      set row $position
    } else {
      set column $position
    }
  }
  return [lindex $rows $row $column]
}

proc index_of {table variable} {
  lassign $table variables indices
  set position [lsearch -exact $variables $variable]
  return [expr {$position < 0 ? {} : [lindex $indices $position]}]
}

# Read the pair that the arrivals must match
set expected_early [read_model $expect_early]
set expected_late [read_model $expect_late]
set cell [dict get $expected_late cell]
if {[dict get $expected_early cell] ne $cell} {
  error "the expected pair holds cells [dict get $expected_early cell] and $cell"
}
if {[lsort [dict keys [dict get $expected_early tables]]] ne [lsort [dict keys [dict get $expected_late tables]]]} {
  error "the expected early and late files hold different clock-to-output arcs"
}
set arcs [lsort [dict keys [dict get $expected_late tables]]]
progress "cell $cell, [llength $arcs] clock-to-output arcs in [file tail $expect_early] and [file tail $expect_late]"

# Pick one clock slew per clock and one load per output, the middle values of the first table's indices, which
# every table of that clock or output must hold. The reader counts the output pin's own capacitance into the
# load, so the load must exceed it.
set slews {}
set loads {}
foreach arc $arcs {
  lassign [dict get $expected_late tables $arc] pin clock edge table
  if {![dict exists $slews $clock]} {
    set index [index_of $table input_net_transition]
    dict set slews $clock [expr {[llength $index] ? [lindex $index [expr {[llength $index] / 2}]] : 0.1}]
  }
  if {![dict exists $loads $pin]} {
    set own 0.0
    foreach model [list $expected_early $expected_late] {
      if {[dict exists $model capacitances $pin]} {
        set own [expr {max($own, [dict get $model capacitances $pin])}]
      }
    }
    set index [index_of $table total_output_net_capacitance]
    set candidates [lrange $index [expr {[llength $index] / 2}] end]
    foreach value $candidates {
      if {$value > $own} {
        dict set loads $pin $value
        break
      }
    }
    if {![dict exists $loads $pin]} {
      error "the table of $pin $edge has no load index above the pin's own [format %.4f $own] pF"
    }
  }
}
set expected {}
set discriminating 0
foreach arc $arcs {
  lassign [dict get $expected_late tables $arc] pin clock edge
  set values {}
  foreach side {early late} model [list $expected_early $expected_late] {
    set value [lookup [lindex [dict get $model tables $arc] 3] [dict get $slews $clock] [dict get $loads $pin]]
    if {$value eq ""} {
      error "the $side table of $pin $edge has no entry at clock slew [dict get $slews $clock] and load [dict get $loads $pin]"
    }
    lappend values $value
  }
  lassign $values early_value late_value
  dict set expected $arc [list [expr {$derate_early * $early_value}] [expr {$derate_late * $late_value}]]
  if {abs($derate_early * ($late_value - $early_value)) > $tolerance} {
    incr discriminating
  }
}
dict for {clock slew} $slews {
  progress "clock $clock at slew $slew ns"
}
progress "$discriminating arcs whose early and late values differ by more than [format %.3f $tolerance] ns"

# Write a wrapper with the model's clock pins and outputs on ports of their own names
set model [read_model $early]
if {[dict get $model cell] ne $cell} {
  error "[file tail $early] holds cell [dict get $model cell], expected $cell"
}
set clocks [dict keys $slews]
set outputs {}
foreach pin [dict keys [dict get $model pins]] {
  if {[dict get $model pins $pin] eq "output" && ![regexp {\[} $pin]} {
    lappend outputs $pin
  }
}
set names {}
set declarations {}
set connections {}
foreach clock $clocks {
  lappend names $clock
  lappend declarations "  input $clock;"
}
foreach pin $outputs {
  lappend names $pin
  lappend declarations "  output $pin;"
}
dict for {bus range} [dict get $model buses] {
  set bits [lsearch -all -inline -glob [dict keys [dict get $model pins]] "$bus\\\[*"]
  if {[llength $bits] && [dict get $model pins [lindex $bits 0]] eq "output"} {
    lappend names $bus
    lappend declarations "  output \[[join $range :]\] $bus;"
  }
}
foreach name $names {
  lappend connections ".$name\($name\)"
}
set wrapper $out/pair_wrapper.v
set file [open $wrapper w]
puts $file "// Wrapper around $cell, written by scripts/handoff/pair_read.tcl"
puts $file "module pair_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $cell u_model ([join $connections {, }]);"
puts $file "endmodule"
close $file

# Write the constraints: the clock pins' slews, loads at the index values less the pins' own capacitance, output
# delays of 0 and the derates
set period 100.0
set sdc $out/pair_wrapper.sdc
set file [open $sdc w]
puts $file "# Constraints of pair_wrapper, written by scripts/handoff/pair_read.tcl"
foreach clock $clocks {
  puts $file "create_clock -name $clock -period $period \[get_ports $clock\]"
  puts $file "set_input_transition [dict get $slews $clock] \[get_ports $clock\]"
}
puts $file "set_propagated_clock \[all_clocks\]"
foreach arc $arcs {
  lassign [dict get $expected_late tables $arc] pin clock edge
  if {$edge ne "rise"} {
    continue
  }
  foreach side {min max} model [list $expected_early $expected_late] {
    set own [expr {[dict exists $model capacitances $pin] ? [dict get $model capacitances $pin] : 0.0}]
    puts $file "set_load -$side [format %.6f [expr {[dict get $loads $pin] - $own}]] \[get_ports {$pin}\]"
  }
  puts $file "set_output_delay 0 -clock $clock \[get_ports {$pin}\]"
}
foreach type {cell_delay net_delay} {
  puts $file "set_timing_derate -early -$type $derate_early"
  puts $file "set_timing_derate -late -$type $derate_late"
}
close $file

# Read the pair as the reader does. With define_scene, the scene must be defined before the constraints are read,
# because OpenSTA 3.1 drops the loads of constraints read before it and crashes on constraint commands typed after it.
if {$tool eq "openroad"} {
  foreach lef $::env(PAIR_LEF) {
    read_lef $lef
  }
}
switch -- $reader {
  read_liberty {
    read_liberty -min $early
    read_liberty -max $late
    read_verilog $wrapper
    link_design pair_wrapper
  }
  define_scene {
    read_liberty $early
    read_liberty $late
    read_verilog $wrapper
    link_design pair_wrapper
    define_scene pair -mode [sta::cmd_mode_name] -liberty_min $early -liberty_max $late
  }
  default {
    error "unknown reader $reader"
  }
}
read_sdc $sdc
progress "linked pair_wrapper to [file tail $early] and [file tail $late], read [file tail $sdc]"

# Check that the clock pins see the chosen slews
foreach clock $clocks {
  set pin [get_pins u_model/$clock]
  foreach property {slew_min_rise slew_max_rise} {
    set slew [get_property $pin $property]
    if {abs($slew - [dict get $slews $clock]) > 1e-6} {
      error "$property at u_model/$clock is $slew ns, expected [dict get $slews $clock] ns"
    }
  }
}

# Check that each output sees the chosen load
foreach pin [lsort -unique [lmap arc $arcs {lindex [dict get $expected_late tables $arc] 0}]] {
  with_output_to_variable report [list report_net -digits 6 $pin]
  if {![regexp {Total capacitance: ([-0-9.e]+)(?:-([-0-9.e]+))?} $report -> low high]} {
    error "no total capacitance for $pin in: $report"
  }
  if {$high eq ""} {
    set high $low
  }
  if {abs($low - [dict get $loads $pin]) > 1e-6 || abs($high - [dict get $loads $pin]) > 1e-6} {
    error "$pin is loaded with $low to $high pF, expected [dict get $loads $pin] pF"
  }
}

# Compare each arc's arrivals with the derated table values. The arrivals are taken from the port slacks, since
# OpenSTA 3.1 crashes on a pin's arrival property once a scene is defined.
set failures 0
set worst 0.0
foreach arc $arcs {
  lassign [dict get $expected_late tables $arc] pin clock edge
  lassign [dict get $expected $arc] minimum maximum
  set slack_min [get_property [get_ports $pin] slack_min_$edge]
  set slack_max [get_property [get_ports $pin] slack_max_$edge]
  foreach side {min max} slack [list $slack_min $slack_max] want [list $minimum $maximum] \
      source {early late} derate [list $derate_early $derate_late] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr failures
      progress "$pin $edge: no $side arrival"
      continue
    }
    set arrival [expr {$side eq "min" ? $slack : $period - $slack}]
    set error [expr {$arrival - $want}]
    if {abs($error) > abs($worst)} {
      set worst $error
    }
    if {abs($error) > $tolerance} {
      incr failures
      if {$failures <= 10} {
        progress "$pin $edge: $side arrival [format %.4f $arrival] ns, expected $derate x $source\
          [format %.4f [expr {$want / $derate}]] = [format %.4f $want] ns"
      }
    }
  }
}
progress "[llength $arcs] arcs, $failures arrivals off by more than [format %.3f $tolerance] ns, largest error\
  [format %+.4f $worst] ns"
if {$failures} {
  progress FAIL
  exit 1
}
if {!$discriminating} {
  progress "the early and late tables agree at every arc, so the pair cannot show which one the reader uses"
  progress FAIL
  exit 1
}
progress PASS
