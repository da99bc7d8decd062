# Scan chain stitching

set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 920 "Scan port $name is missing"
  }
  return $bterm
}

# Group the scan flops by clock domain
set chain_list $::env(SCAN_CHAINS)
set clocks {}
foreach chain $chain_list {
  lassign [split $chain :] clock scan_in scan_out
  if {[lsearch -exact $clocks $clock] < 0} {
    lappend clocks $clock
  }
}

# Hooks run inside a proc, so the domain table is global for the procs below
set ::scan_domain [dict create]
foreach clock $clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] == "NULL"} {
      continue
    }
    if {[dict exists $::scan_domain [$inst getName]]} {
      utl::error FLW 921 "[$inst getName] is clocked by both [dict get $::scan_domain [$inst getName]] and $clock"
    }
    dict set ::scan_domain [$inst getName] $clock
    lappend flops($clock) $inst
  }
}

# Every scan flop must belong to a chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] != "NULL" && ![dict exists $::scan_domain [$inst getName]]} {
    utl::error FLW 922 "[$inst getName] is clocked by none of $clocks"
  }
}

# Mark flops that must not end a chain: a synchronizer's first stage, which takes its D from a
# port, a tie cell or another clock domain (looking through buffers), and flops that already drive a port
proc keep_inside_chain {inst} {
  set domain $::scan_domain
  if {[string match *meta* [$inst getName]]} {
    return 1
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net != "NULL" && [llength [$q_net getBTerms]] > 0} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return 1
    }
    set master_name [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master_name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[string match *tie* $master_name]} {
    return 1
  }
  if {[dict exists $domain [$driver getName]] &&
      [dict get $domain [$driver getName]] ne [dict get $domain [$inst getName]]} {
    return 1
  }
  return 0
}

# Order a group of flops as a serpentine over horizontal bands
proc serpentine {insts} {
  set count [llength $insts]
  if {$count == 0} {
    return {}
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set band [expr {max(1.0, sqrt(2.0 * ($x1 - $x0 + 1) * ($y1 - $y0 + 1) / $count))}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - $y0) / $band)}]
    set key [expr {$row % 2 ? $x1 - $x : $x - $x0}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split each domain into vertical slices, one for each of its chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach clock $clocks {
  set chains_of_clock {}
  foreach chain $chain_list {
    if {[lindex [split $chain :] 0] eq $clock} {
      lappend chains_of_clock $chain
    }
  }
  set by_x {}
  foreach inst $flops($clock) {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set slices [llength $chains_of_clock]
  set total [llength $by_x]

  for {set index 0} {$index < $slices} {incr index} {
    lassign [split [lindex $chains_of_clock $index] :] clock scan_in scan_out
    set first [expr {$index * $total / $slices}]
    set last [expr {($index + 1) * $total / $slices - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
      lappend members [lindex $item 1]
    }
    set order [serpentine $members]

    # Move the last flop that may end a chain to the end
    for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![keep_inside_chain [lindex $order $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      utl::error FLW 923 "No flop of chain $scan_out may end it"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # Stitch scan_in, each flop's Q to the next SCD, and the last Q to scan_out
    set in_term [scan_port $scan_in]
    set previous_net [$in_term getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "${scan_in}_net"]
      $in_term connect $previous_net
    }
    foreach inst $order {
      [$inst findITerm SCE] connect $scan_enable_net
      [$inst findITerm SCD] connect $previous_net
      set previous_net [output_net $inst]
    }

    set out_term [scan_port $scan_out]
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous_net

    # Remove the tie cell that held scan_out low
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {[llength $ties] == [llength [$old_net getITerms]]} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts $report "$scan_in $scan_out $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    utl::info FLW 924 "Chain $scan_in to $scan_out on $clock: [llength $order] flops, ends on [[lindex $order end] getName]"
  }
}
close $report

# Connect the supplies of the port and repair buffers that placement added
global_connect
