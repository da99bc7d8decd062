# Partition views against flat timing

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set out $::env(COMPARE_OUT)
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

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc group_of {pin} {
  regsub {\[\d+\]$} $pin {} group
  return $group
}

# Read one table of measurements into a dictionary keyed by instance, pin and quantity
proc read_table {file} {
  set table {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      close $stream
      error "unreadable line in $file: $line"
    }
    lassign $line instance pin quantity value
    dict set table $instance $pin $quantity $value
  }
  close $stream
  return $table
}

if {$side eq "compare"} {
  set tolerance $::env(COMPARE_TOLERANCE)
  set instances $::env(COMPARE_INSTANCES)
  set reference [lindex $instances 0]
  set flat [read_table $::env(COMPARE_FLAT_TABLE)]
  set view [read_table $::env(COMPARE_VIEW_TABLE)]
  foreach instance $instances {
    foreach name {flat view} {
      if {![dict exists [set $name] $instance]} {
        fail "the $name table has no instance $instance"
      }
    }
  }
  if {[llength $failures]} {
    finish
  }

  # Compare every arc of every instance, pin by pin
  set families {
    out_max_rise output_max out_max_fall output_max out_min_rise output_min out_min_fall output_min
    setup_rise setup setup_fall setup hold_rise hold hold_fall hold
  }
  set pins [lsort -dictionary [dict keys [dict get $view $reference]]]
  set values {}
  set counts {}
  set one_sided {}
  set beyond 0
  set pin_lines [list [format "%-10s %-18s %-14s %9s %9s %9s %9s  %s" instance pin arc view_ns flat_ns diff_ns flat_nom flag]]
  foreach instance $instances {
    foreach pin $pins {
      dict for {quantity family} $families {
        set in_view [dict exists $view $instance $pin $quantity]
        set in_flat [dict exists $flat $instance $pin $quantity]
        if {!$in_view && !$in_flat} {
          continue
        }
        if {$in_view != $in_flat} {
          set where [expr {$in_view ? "view" : "flat"}]
          set columns {- -}
          lset columns [expr {$in_view ? 0 : 1}] [format %.3f [dict get [set $where] $instance $pin $quantity]]
          dict lappend one_sided $instance "$pin $quantity"
          lappend pin_lines [format "%-10s %-18s %-14s %9s %9s %9s %9s  %s" $instance $pin $quantity {*}$columns - - \
            "only in the $where"]
          continue
        }
        set view_value [dict get $view $instance $pin $quantity]
        set flat_value [dict get $flat $instance $pin $quantity]
        set diff [expr {$view_value - $flat_value}]
        set flag [expr {abs($diff) > $tolerance ? "BEYOND" : ""}]
        set nominal -
        if {[dict exists $flat $instance $pin ${quantity}_nominal]} {
          set nominal [format %.3f [dict get $flat $instance $pin ${quantity}_nominal]]
        }
        lappend pin_lines [format "%-10s %-18s %-14s %9.3f %9.3f %+9.3f %9s  %s" $instance $pin $quantity $view_value $flat_value $diff $nominal $flag]
        if {$flag ne ""} {
          incr beyond
          dict incr counts "$instance [group_of $pin] $family"
        }
        dict lappend values "[group_of $pin] $family" [list $instance $pin $quantity $view_value $flat_value $diff $nominal]
      }
    }
  }
  set stream [open $out/pins.txt w]
  puts $stream [join $pin_lines \n]
  close $stream

  # Tabulate the worst pin of each group for the first instance, and the spread over all instances
  set table_lines [list [format "%-14s %-11s %5s %9s %9s %9s %9s %7s  %s" group arc pins view_ns flat_ns diff_ns flat_nom beyond worst]]
  set spread_worst 0.0
  set spread_at ""
  set spread_count 0
  foreach key [lsort -dictionary [dict keys $values]] {
    lassign $key group family
    set entries [dict get $values $key]
    set worst ""
    set group_pins {}
    set per_arc {}
    foreach entry $entries {
      lassign $entry instance pin quantity view_value flat_value diff nominal
      dict lappend per_arc "$pin $quantity" $diff
      if {$instance ne $reference} {
        continue
      }
      dict set group_pins $pin 1
      if {$worst eq "" || abs($diff) > abs([lindex $worst 5])} {
        set worst $entry
      }
    }
    dict for {arc diffs} $per_arc {
      set spread [expr {[tcl::mathfunc::max {*}$diffs] - [tcl::mathfunc::min {*}$diffs]}]
      if {$spread > $spread_worst} {
        set spread_worst $spread
        set spread_at $arc
      }
      if {$spread > $tolerance} {
        incr spread_count
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst - pin quantity view_value flat_value diff nominal
    set count [expr {[dict exists $counts "$reference $group $family"] ? [dict get $counts "$reference $group $family"] : 0}]
    lappend table_lines [format "%-14s %-11s %5d %9.3f %9.3f %+9.3f %9s %7d  %s" $group $family [dict size $group_pins] \
      $view_value $flat_value $diff $nominal $count "$pin [string map {out_ {} _ { }} $quantity]"]
  }
  lappend table_lines "" "$reference shown. Over [join $instances {, }], view less flat varies by up to\
    [format %.3f $spread_worst] ns ($spread_at), and by more than $tolerance ns on $spread_count arcs."
  dict for {instance arcs} $one_sided {
    set sided_pins {}
    foreach arc $arcs {
      dict set sided_pins [lindex $arc 0] 1
    }
    lappend table_lines "$instance: [llength $arcs] arcs timed on one side only, at [join [dict keys $sided_pins] {, }]"
  }

  # Clock insertion from the partition's clock pin, flat against the view's clock tree arcs and the file beside it
  set view_lib $::env(COMPARE_VIEW)
  set stream [open $view_lib]
  set text [read $stream]
  close $stream
  set tree {}
  foreach kind {min max} {
    if {[regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.e\]+)\"\\)" $text -> value]} {
      dict set tree $kind $value
    } else {
      fail "the view has no ${kind}_clock_tree_path arc on its clock pin"
      dict set tree $kind nan
    }
  }
  set clock_file $::env(COMPARE_CLOCK_FILE)
  set mean_file "-"
  if {[file exists $clock_file]} {
    set stream [open $clock_file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] == 4 && [lindex $line 1] eq "clk_demod"} {
        set mean_file [lindex $line 2]
      }
    }
    close $stream
    if {$mean_file eq "-"} {
      fail "[file tail $clock_file] has no line for clk_demod"
    }
  }
  lappend table_lines "" [format "%-10s %10s %10s %10s %10s %9s %9s %10s" instance mean_ns min_ns max_ns sram_min sram_max registers file_mean]
  foreach instance $instances {
    set row [dict get $flat $instance clk_demod]
    lappend table_lines [format "%-10s %10.3f %10.3f %10.3f %10.3f %9.3f %9d %10s" $instance \
      [dict get $row insertion_mean] [dict get $row insertion_min] [dict get $row insertion_max] \
      [dict get $row sram_insertion_min] [dict get $row sram_insertion_max] [expr {int([dict get $row registers])}] $mean_file]
  }
  lappend table_lines [format "%-10s %10s %10.3f %10.3f" view - [dict get $tree min] [dict get $tree max]]
  if {$mean_file ne "-"} {
    foreach instance $instances {
      set offset [expr {[dict get $flat $instance clk_demod insertion_mean] - $mean_file}]
      set flag [expr {abs($offset) > $tolerance ? "BEYOND" : ""}]
      lappend table_lines "Flat mean insertion of $instance less the file's: [format %+.3f $offset] ns $flag"
      if {$flag ne ""} {
        incr beyond
      }
    }
  } else {
    lappend table_lines "[file tail $clock_file] is not beside the view"
  }

  set stream [open $out/table.txt w]
  puts $stream [join $table_lines \n]
  close $stream
  puts [join $table_lines \n]
  if {$beyond} {
    fail "$beyond differences beyond $tolerance ns (see pins.txt)"
  }
  set sided 0
  dict for {instance arcs} $one_sided {
    incr sided [llength $arcs]
  }
  if {$sided} {
    fail "$sided arcs are timed on one side only (see pins.txt)"
  }
  finish
}

# Read the corner's libraries, with the partition's view in place of its netlist on the view side
foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}
if {$side eq "view"} {
  read_liberty $::env(COMPARE_VIEW)
}
read_verilog $::env(COMPARE_TOP_NETLIST)
if {$side eq "flat"} {
  read_verilog $::env(COMPARE_CARRIER_NETLIST)
}
link_design demod_top
set instances $::env(COMPARE_INSTANCES)
foreach name $instances {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || [get_property $cell ref_name] ne "carrier_demod"} {
    fail "$name is not an instance of carrier_demod"
  } elseif {[get_property $cell is_hierarchical] != ($side eq "flat")} {
    fail "$name is [expr {$side eq "flat" ? "not linked to the partition's netlist" : "not linked to the view"}]"
  }
}
if {[llength $failures]} {
  finish
}
progress "linked"

# Read the top's parasitics, and on the flat side the partition's into every instance of it
read_spef $::env(COMPARE_TOP_SPEF)
if {$side eq "flat"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "carrier_demod"} {
      read_spef -path [get_full_name $cell] $::env(COMPARE_CARRIER_SPEF)
    }
  }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    if {$kind eq "partially unannotated" && $count > 0} {
      fail "$count drivers are partially annotated"
    }
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    if {[get_ports -quiet $name] ne ""} {
      set loaded [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
      set loaded [expr {[get_nets -quiet -of_objects [get_pins $name]] ni {"" NULL}}]
    }
    incr unannotated $loaded
  }
}
if {$unannotated} {
  fail "$unannotated drivers have no parasitics"
}
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
if {[llength $failures]} {
  finish
}
progress "parasitics and constraints read"

set scene [sta::cmd_scene]
set lines {}

proc record {instance pin quantity value} {
  lappend ::lines [format "%s %s %s %.5f" $instance $pin $quantity $value]
}

# Arrival in ns at a leaf pin, or nothing where no path reaches it
proc arrival {pin min_max rise_fall} {
  set value [get_property $pin arrival_${min_max}_$rise_fall]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

if {$side eq "view"} {
  foreach instance $instances {
    set clock_pin [get_pins $instance/clk_demod]
    set clock [dict create max [arrival $clock_pin max rise] min [arrival $clock_pin min rise]]
    if {[dict get $clock max] eq ""} {
      fail "no clock reaches $instance/clk_demod"
      continue
    }
    record $instance clk_demod clock_max [dict get $clock max]
    record $instance clk_demod clock_min [dict get $clock min]
    record $instance clk_demod slew [get_property $clock_pin slew_max_rise]
    foreach pin [get_pins $instance/*] {
      set name [sta::Pin_port_name $pin]
      set direction [get_property $pin direction]
      if {$name eq "clk_demod"} {
        continue
      }

      # Read the clock-to-output arcs at the top's load, as the top's sign-off derates them
      if {$direction eq "output"} {
        foreach min_max {max min} {
          foreach rise_fall {rise fall} {
            set value [arrival $pin $min_max $rise_fall]
            if {$value ne ""} {
              record $instance $name out_${min_max}_$rise_fall [expr {$value - [dict get $clock $min_max]}]
            }
          }
        }
        record $instance $name load_pf [expr {[sta::Net_capacitance [get_nets -of_objects $pin] $scene max] * 1e12}]
        continue
      }

      # Read the setup and hold arcs, which the top does not derate
      set slews {}
      foreach rise_fall {rise fall} {
        set slew [get_property $pin slew_max_$rise_fall]
        if {[string is double -strict $slew] && abs($slew) < 1e6} {
          lappend slews $slew
        }
      }
      if {[llength $slews]} {
        record $instance $name slew [tcl::mathfunc::max {*}$slews]
      }
      foreach edge [get_timing_edges -from $clock_pin -to $pin] {
        set role [sta::Edge_role $edge]
        if {$role ni {setup hold}} {
          continue
        }
        foreach arc [sta::Edge_timing_arcs $edge] {
          record $instance $name ${role}_[sta::TimingArc_to_edge_name $arc] [ns [sta::Edge_arc_delay $edge $arc $scene max]]
        }
      }
    }
  }
  progress "view arcs read"
  set stream [open $out/view.txt w]
  puts $stream "# instance pin quantity value (ns or pF), view side at $corner"
  puts $stream [join $lines \n]
  close $stream
  finish
}

# Flat side. A partition pin is a hierarchical pin with no timing node of its own, so its arrival is taken as the
# arrival at the net's driver plus the wire delay to the pin's node in the merged RC network. That wire delay is the
# Elmore delay to the node, scaled by the ratio of the delay calculator's wire delay to the Elmore delay of a leaf
# load on the same net, which carries the net derate and the driver's waveform.

proc unescape {name} {
  return [string map [list \\ {}] $name]
}

# Load a SPEF file: its lines, its name map, the line span of each net, and the net of each port
proc load_spef {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set names {}
  set spans {}
  set ports {}
  set state header
  set index 0
  foreach line $lines {
    switch -- $state {
      header {
        if {$line eq "*NAME_MAP"} {
          set state map
        }
      }
      map {
        if {[string match {\*D_NET *} $line]} {
          set state nets
        } elseif {[regexp {^\*(\d+)\s+(\S+)} $line -> id name]} {
          dict set names $id [unescape $name]
        }
      }
    }
    if {$state eq "nets"} {
      if {[string match {\*D_NET *} $line]} {
        set net [string range [lindex $line 1] 1 end]
        set first $index
      } elseif {[string match {\*P *} $line]} {
        dict set ports [unescape [lindex $line 1]] $net
      } elseif {$line eq "*END"} {
        dict set spans $net [list $first $index]
      }
    }
    incr index
  }
  if {![dict size $spans]} {
    error "$file has no nets"
  }
  return [dict create lines $lines names $names spans $spans ports $ports]
}

# Add one SPEF net to an RC network. Nodes are named as pins, ports or net nodes, each under its instance path.
proc add_net {network_name spef net path} {
  upvar 1 $network_name network
  set caps [dict get $network caps]
  set adjacent [dict get $network adjacent]
  set coupling [dict get $network coupling]
  set names [dict get $spef names]
  lassign [dict get $spef spans $net] first last
  set section ""
  set own_ports {}
  foreach line [lrange [dict get $spef lines] $first $last] {
    if {[string index $line 0] eq "*" && ![string is digit [string index $line 1]]} {
      set section [lindex $line 0]
      if {$section eq "*P"} {
        lappend own_ports [lindex $line 1]
      }
      continue
    }
    set fields {}
    foreach token [lrange $line 1 end] {
      if {[regexp {^\*(\d+)(?::(.*))?$} $token -> id pin]} {
        if {$id eq $net} {
          set token "$path#$net:$pin"
        } elseif {[dict exists $names $id]} {
          set token [expr {$pin eq "" ? "$path[dict get $names $id]" : "$path[dict get $names $id]/$pin"}]
        } else {
          error "SPEF node $token is not in the name map"
        }
      } elseif {![string is double -strict $token]} {
        set token $path[unescape [string map {: /} $token]]
      }
      lappend fields $token
    }
    switch -- $section {
      *CAP {
        if {[llength $fields] == 2} {
          lassign $fields node value
          dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0.0) + $value}]
        } elseif {[llength $fields] == 3} {
          # The delay calculator drops a coupling capacitor on the net's own port node when the partition is read
          # into its instance, so it is dropped here too
          if {$path eq "" || ([lindex $line 1] ni $own_ports && [lindex $line 2] ni $own_ports)} {
            lappend coupling $fields
          }
        }
      }
      *RES {
        lassign $fields from to ohms
        dict lappend adjacent $from [list $to $ohms]
        dict lappend adjacent $to [list $from $ohms]
      }
    }
  }
  set network [dict create caps $caps adjacent $adjacent coupling $coupling]
}

# Elmore delay (ps) to every node from the driver, and the capacitance (pF) downstream of every node
proc elmore {network driver min_max} {
  set scene [sta::cmd_scene]
  set caps [dict get $network caps]
  foreach node [dict keys [dict get $network adjacent]] {
    if {![dict exists $caps $node]} {
      dict set caps $node 0.0
    }
  }

  # Ground each coupling capacitor at whichever of its nodes are on this net, as the delay calculator does
  foreach coupling [dict get $network coupling] {
    lassign $coupling first second value
    foreach node [list $first $second] {
      if {[dict exists $caps $node]} {
        dict set caps $node [expr {[dict get $caps $node] + $value}]
      }
    }
  }
  dict for {node cap} $caps {
    set pin [sta::find_pin $node]
    if {$pin ne "NULL" && $pin ne "" && ![sta::Pin_is_hierarchical $pin]} {
      set port [sta::Pin_liberty_port $pin]
      if {$port ne "NULL" && $port ne ""} {
        dict set caps $node [expr {$cap + [sta::LibertyPort_capacitance $port $scene $min_max] * 1e12}]
      } elseif {[sta::Pin_is_top_level_port $pin]} {
        dict set caps $node [expr {$cap + [sta::port_ext_pin_cap [get_ports $node] $min_max] * 1e12}]
      }
    }
  }

  # Order the nodes from the driver outwards, dropping any resistor that closes a loop
  set parent [dict create $driver ""]
  set order [list $driver]
  set resistance [dict create $driver 0.0]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    if {![dict exists $network adjacent $node]} {
      continue
    }
    foreach link [dict get $network adjacent $node] {
      lassign $link other ohms
      if {![dict exists $parent $other]} {
        dict set parent $other $node
        dict set resistance $other $ohms
        lappend order $other
      }
    }
  }
  set down {}
  foreach node [lreverse $order] {
    dict set down $node [expr {([dict exists $down $node] ? [dict get $down $node] : 0.0) + [dict get $caps $node]}]
    set up [dict get $parent $node]
    if {$up ne ""} {
      dict set down $up [expr {([dict exists $down $up] ? [dict get $down $up] : 0.0) + [dict get $down $node]}]
    }
  }
  set delay [dict create $driver 0.0]
  foreach node [lrange $order 1 end] {
    dict set delay $node [expr {[dict get $delay [dict get $parent $node]] + [dict get $resistance $node] * [dict get $down $node]}]
  }
  return [dict create delay $delay down $down reached [llength $order] nodes [dict size $caps]]
}

# Read the constraints' derating, which must be one factor for cells and nets, so that a check at the pin can also be
# given without it
set stream [open $::env(COMPARE_SDC)]
set constraints [read $stream]
close $stream
foreach kind {early late} {
  foreach type {cell net} {
    if {![regexp "set_timing_derate -$kind -${type}_delay (\[0-9.\]+)" $constraints -> factor($type)]} {
      fail "the constraints set no $kind ${type} derate"
      set factor($type) 1.0
    }
  }
  if {$factor(cell) != $factor(net)} {
    fail "the $kind cell and net derates differ"
  }
  set derate($kind) $factor(cell)
}

set top_spef [load_spef $::env(COMPARE_TOP_SPEF)]
set carrier_spef [load_spef $::env(COMPARE_CARRIER_SPEF)]
set top_nets {}
dict for {id name} [dict get $top_spef names] {
  if {[dict exists $top_spef spans $id]} {
    dict set top_nets $name $id
  }
}
progress "SPEF files indexed"

# Build the merged network of the net on one partition pin, check it against the delay calculator's Elmore delays,
# and return the driver, the Elmore delays and downstream capacitances at both extremes, and the leaf loads
set elmore_worst 0.0
proc pin_network {pin} {
  global top_spef carrier_spef top_nets elmore_worst
  set top_net [get_full_name [get_nets -of_objects $pin]]
  set network {caps {} adjacent {} coupling {}}
  if {[dict exists $top_nets $top_net]} {
    add_net network $top_spef [dict get $top_nets $top_net] ""
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if {![sta::Pin_is_hierarchical $other]} {
      continue
    }
    set instance [sta::Pin_instance $other]
    set port [sta::Pin_port_name $other]
    if {[get_property $instance ref_name] eq "carrier_demod" && [dict exists $carrier_spef ports $port]} {
      set instance [get_full_name $instance]
      add_net network $carrier_spef [dict get $carrier_spef ports $port] "$instance/"
    }
  }

  # Find the one leaf driver and the leaf loads among the network's pins
  set driver ""
  set loads {}
  dict for {node cap} [dict get $network caps] {
    set leaf [sta::find_pin $node]
    if {$leaf in {"" NULL} || [sta::Pin_is_hierarchical $leaf]} {
      continue
    }
    if {[sta::Pin_is_driver $leaf]} {
      if {$driver ne ""} {
        error "[get_full_name $pin]: net has drivers $driver and $node"
      }
      set driver $node
    } elseif {[sta::Pin_is_load $leaf]} {
      lappend loads $node
    }
  }
  if {$driver eq ""} {
    error "[get_full_name $pin]: no driver in the parasitics of net $top_net"
  }
  set result [dict create driver $driver loads $loads]
  foreach min_max {max min} {
    set rc [elmore $network $driver $min_max]
    if {[dict get $rc reached] != [dict get $rc nodes]} {
      error "[get_full_name $pin]: [expr {[dict get $rc nodes] - [dict get $rc reached]}] nodes of net $top_net are not connected to its driver"
    }
    if {![dict exists $rc delay [get_full_name $pin]]} {
      error "[get_full_name $pin]: the pin is not a node of the parasitics of net $top_net"
    }
    foreach load $loads {
      set mine [dict get $rc delay $load]
      set theirs [expr {[sta::find_elmore [sta::find_pin $driver] [sta::find_pin $load] rise $min_max] * 1e12}]
      set error [expr {abs($mine - $theirs)}]
      if {$error > $elmore_worst} {
        set elmore_worst $error
      }
      if {$error > 0.5 && $error > 0.03 * $theirs} {
        error "[get_full_name $pin]: Elmore delay to $load is $mine ps here and $theirs ps in the delay calculator"
      }
    }
    dict set result $min_max $rc
  }
  return $result
}

# Wire delay (ns) from a net's driver to a node, from the Elmore delay and a leaf load's ratio of wire delay to it
proc wire_delay {net node driver load load_delay min_max rise_fall} {
  set elmore_node [dict get $net $min_max delay $node]
  set elmore_load [expr {[sta::find_elmore [sta::find_pin $driver] [sta::find_pin $load] $rise_fall $min_max] * 1e12}]
  if {$elmore_load < 0.01} {
    return [expr {$elmore_node * 1e-3}]
  }
  return [expr {$elmore_node * $load_delay / $elmore_load}]
}

# Vertex wire delay (ns) from a net's driver to a leaf load
proc load_delay {driver load min_max rise_fall} {
  return [expr {[arrival [sta::find_pin $load] $min_max $rise_fall] - [arrival [sta::find_pin $driver] $min_max $rise_fall]}]
}

# Loads of a net inside an instance
proc internal_loads {instance loads} {
  set inside {}
  foreach load $loads {
    if {[string match $instance/* $load]} {
      lappend inside $load
    }
  }
  return $inside
}

# Worst slew (ns) over some leaf pins
proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    foreach rise_fall {rise fall} {
      set slew [get_property [sta::find_pin $name] slew_max_$rise_fall]
      if {[string is double -strict $slew] && $slew > $worst && $slew < 1e6} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Leaf load of a net whose Elmore delay is nearest a node's
proc nearest_load {net node loads} {
  set best ""
  foreach load $loads {
    set distance [expr {abs([dict get $net max delay $load] - [dict get $net max delay $node])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $load
      set best_distance $distance
    }
  }
  return $best
}

# Worst check through a partition input pin for one data edge, as the setup or hold value it sets at the pin
proc input_check {instance pin name net rise_fall min_max clock} {
  set internal {}
  foreach load [internal_loads $instance [dict get $net loads]] {
    dict set internal $load 1
  }

  # Take what is needed from the paths first, since a later arrival query frees them
  set found {}
  foreach path_end [find_timing_paths -${rise_fall}_through $pin -path_delay $min_max -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![sta::PathEnd_is_check $path_end] || ![string match $instance/* $endpoint]} {
      continue
    }
    set points [get_property $path_end points]
    set entry ""
    for {set i 1} {$i < [llength $points]} {incr i} {
      if {[dict exists $internal [get_full_name [get_property [lindex $points $i] pin]]]} {
        set entry $i
        break
      }
    }
    if {$entry eq ""} {
      error "$instance/$name: a path through the pin does not enter at one of its loads"
    }
    set before [lindex $points [expr {$entry - 1}]]
    set after [lindex $points $entry]
    lappend found [list $endpoint [get_full_name [get_property $before pin]] [get_property $before arrival] \
      [get_full_name [get_property $after pin]] [get_property $after arrival] [ns [sta::PathEnd_data_arrival_time $path_end]] \
      [ns [sta::PathEnd_target_clk_delay $path_end]] [ns [sta::PathEnd_margin $path_end]]]
  }

  set value ""
  foreach entry $found {
    lassign $entry endpoint driver at_driver load at_load at_end capture_clock margin
    if {$driver ne [dict get $net driver]} {
      error "$instance/$name: a path reaches the pin from $driver, not from the net's driver [dict get $net driver]"
    }
    set at_pin [expr {$at_driver + [wire_delay $net $instance/$name $driver $load [expr {$at_load - $at_driver}] $min_max $rise_fall]}]
    set data [expr {$at_end - $at_pin}]
    set capture [expr {$capture_clock - [dict get $clock [expr {$min_max eq "max" ? "min" : "max"}]]}]
    if {$min_max eq "max"} {
      set check [expr {$data + $margin - $capture}]
      set nominal [expr {$data / $::derate(late) + $margin - $capture / $::derate(early)}]
    } else {
      set check [expr {$capture + $margin - $data}]
      set nominal [expr {$capture / $::derate(late) + $margin - $data / $::derate(early)}]
    }
    if {$value eq "" || $check > [lindex $value 0]} {
      set value [list $check $nominal $endpoint]
    }
  }
  return $value
}

foreach instance $instances {
  # Clock arrival at the partition's clock pin, late and early
  set clock_pin [get_pins $instance/clk_demod]
  set net [pin_network $clock_pin]
  set driver [dict get $net driver]
  set reference [nearest_load $net $instance/clk_demod [dict get $net loads]]
  set clock {}
  foreach min_max {max min} {
    set wire [wire_delay $net $instance/clk_demod $driver $reference [load_delay $driver $reference $min_max rise] $min_max rise]
    dict set clock $min_max [expr {[arrival [sta::find_pin $driver] $min_max rise] + $wire}]
    record $instance clk_demod clock_$min_max [dict get $clock $min_max]
  }
  set middle [expr {([dict get $clock max] + [dict get $clock min]) / 2}]
  record $instance clk_demod slew [worst_slew [internal_loads $instance [dict get $net loads]]]

  # Register insertion from the clock pin, midway between early and late
  set insertions {}
  set sram {}
  foreach clock_sink [all_registers -clock_pins -edge_triggered] {
    if {![string match $instance/* [get_full_name $clock_sink]]} {
      continue
    }
    set late [arrival $clock_sink max rise]
    set early [arrival $clock_sink min rise]
    if {$late eq "" || $early eq ""} {
      fail "no clock arrival at [get_full_name $clock_sink]"
      continue
    }
    set insertion [expr {($late + $early) / 2 - $middle}]
    if {[get_property [sta::Pin_instance $clock_sink] is_memory]} {
      lappend sram $insertion
    } else {
      lappend insertions $insertion
    }
  }
  if {![llength $insertions] || ![llength $sram]} {
    fail "$instance: no register or SRAM clock pin has a clock arrival"
    continue
  }
  record $instance clk_demod insertion_mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
  record $instance clk_demod insertion_min [tcl::mathfunc::min {*}$insertions]
  record $instance clk_demod insertion_max [tcl::mathfunc::max {*}$insertions]
  record $instance clk_demod sram_insertion_min [tcl::mathfunc::min {*}$sram]
  record $instance clk_demod sram_insertion_max [tcl::mathfunc::max {*}$sram]
  record $instance clk_demod registers [llength $insertions]
  progress "$instance: clock at its pin [format %.3f [dict get $clock min]] to [format %.3f [dict get $clock max]] ns"

  foreach pin [get_pins $instance/*] {
    set name [sta::Pin_port_name $pin]
    if {$name eq "clk_demod" || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    set net [pin_network $pin]
    set driver [dict get $net driver]

    # Clock-to-output from the arrival at the pin's node
    if {[get_property $pin direction] eq "output"} {
      set top_loads {}
      foreach load [dict get $net loads] {
        if {![string match $instance/* $load]} {
          lappend top_loads $load
        }
      }
      if {![string match $instance/* $driver] || ![llength $top_loads]} {
        fail "$instance/$name: output net is not driven from inside or loads nothing outside"
        continue
      }
      set reference [nearest_load $net $instance/$name $top_loads]
      foreach min_max {max min} {
        foreach rise_fall {rise fall} {
          set at_driver [arrival [sta::find_pin $driver] $min_max $rise_fall]
          if {$at_driver ne ""} {
            set wire [wire_delay $net $instance/$name $driver $reference [load_delay $driver $reference $min_max $rise_fall] $min_max $rise_fall]
            set at_pin [expr {$at_driver + $wire}]
            record $instance $name out_${min_max}_$rise_fall [expr {$at_pin - [dict get $clock $min_max]}]
          }
        }
      }
      record $instance $name load_pf [dict get $net max down $instance/$name]
      record $instance $name slew [worst_slew [list $driver]]
      continue
    }

    set internal [internal_loads $instance [dict get $net loads]]
    if {[llength $internal]} {
      record $instance $name slew [worst_slew $internal]
    }

    # Setup and hold at the pin
    foreach min_max {max min} check {setup hold} {
      foreach rise_fall {rise fall} {
        set value [input_check $instance $pin $name $net $rise_fall $min_max $clock]
        if {$value ne ""} {
          record $instance $name ${check}_$rise_fall [lindex $value 0]
          record $instance $name ${check}_${rise_fall}_nominal [lindex $value 1]
        }
      }
    }
  }
  progress "$instance measured"
}
progress "largest Elmore delay difference from the delay calculator [format %.3f $elmore_worst] ps"

set stream [open $out/flat.txt w]
puts $stream "# instance pin quantity value (ns or pF), flat side at $corner"
puts $stream [join $lines \n]
close $stream
finish
