# Partition clock balance at the top
#
# The tree builder hangs each partition's clock pin on the tree with an allowance for the insertion that the
# partition's timing view gives (its earliest and latest register), and a partition's registers then came 0.19 to 0.26
# ns (fast) and 0.52 to 0.61 ns (slow) before the top's own in flat timing (run top-eco-1). Here each partition's pin
# gets a chain of buffers after the tree is built, so that its pin arrival plus the partition's own mean register
# insertion, at the slow and at the fast corner, comes nearest to the mean arrival at the top's registers. The
# partition's mean insertion at each corner is written beside its timing view, in a session of that corner alone.

source /opt/signoff/sdc.tcl

# {corner ns}: the partition's mean register insertion from its clock pin, from the files beside its views
proc partition_insertion {clock} {
  set insertion {}
  foreach file $::env(PARTITION_CLOCK_FILES) {
    if {![file exists $file]} {
      utl::error FLW 960 "Partition clock file $file is missing"
    }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+)\s+(\S+)\s+([-0-9.]+)\s+(\d+)$} $line -> corner name mean count] && $name eq $clock} {
        dict set insertion $corner $mean
      }
    }
    close $stream
  }
  return $insertion
}

# {corner ns}: the arrival at one pin, midway between early and late, for each corner
proc pin_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock]} {
    utl::error FLW 961 "No arrival of $clock at $pin"
  }
  return [dict map {corner time} [dict get $times $clock] {sta::time_sta_ui $time}]
}

# {corner ns}: mean arrival at the top's registers
proc top_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict map {corner time} $means {sta::time_sta_ui $time}]
}

# The largest residual, over the corners, of pin arrival plus insertion against the top's mean. Before routing the
# wires are estimated again after each edit; on a routed database the extraction stands and new wires count as none.
proc balance_residual {pin clock insertion target} {
  if {$::balance_estimate} {
    estimate_parasitics -placement
  }
  set arrival [pin_arrival $pin $clock]
  set worst 0.0
  set words {}
  dict for {corner mean} $target {
    set residual [expr {$mean - [dict get $arrival $corner] - [dict get $insertion $corner]}]
    lappend words [format "%s %+.3f" $corner $residual]
    if {abs($residual) > abs($worst)} {
      set worst $residual
    }
  }
  return [list $worst [join $words {, }]]
}

# {corner offset_ns}: each partition's mean register arrival against the top's, from flat timing's balance reports
# (corner=report words), negative where the partition's registers are early
proc flat_offsets {reports clock} {
  set offsets {}
  foreach entry $reports {
    lassign [split $entry =] corner file
    if {![file exists $file]} {
      utl::error FLW 967 "Flat balance report $file is missing"
    }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^(\S+)\s+(\S+)\s+\d+\s+[-0-9.]+\s+([-0-9.]+)} $line -> name group offset] && $name eq $clock &&
          $group ne "top"} {
        dict set offsets $group $corner $offset
      }
    }
    close $stream
  }
  return $offsets
}

proc balance_partition_clocks {{prefix partition} {estimate 1} {clock clk_demod} {flat_reports {}}} {
  set ::balance_estimate $estimate
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage [[ord::get_db] findMaster sg13g2_buf_2]
  set final [[ord::get_db] findMaster sg13g2_buf_8]
  set row_height [$final getHeight]
  set insertion [partition_insertion $clock]
  set_propagated_clock [all_clocks]
  if {$estimate} {
    estimate_parasitics -placement
  }
  set target [top_mean $clock]
  foreach corner [dict keys $target] {
    if {![dict exists $insertion $corner]} {
      utl::error FLW 962 "The partition's insertion at corner $corner is missing from $::env(PARTITION_CLOCK_FILES)"
    }
    utl::info FLW 963 [format "Clock balance: %s at %s, top registers' mean %.3f ns, partition insertion %.3f ns" \
      $clock $corner [dict get $target $corner] [dict get $insertion $corner]]
  }

  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "carrier_demod"} {
      continue
    }
    set pin [$inst getName]/$clock
    set iterm [$inst findITerm $clock]
    set tree [$iterm getNet]

    # Timed flat, the partition needs its pin later by the offset that flat timing found. Its views give its pin wire
    # more delay than the top's driver sees, so only the delay added here is taken from this session.
    if {[llength $flat_reports]} {
      set offsets [flat_offsets $flat_reports $clock]
      if {![dict exists $offsets [$inst getName]]} {
        utl::error FLW 968 "No flat balance offset for [$inst getName]"
      }
      set arrival [pin_arrival $pin $clock]
      set insertion {}
      set target {}
      dict for {corner offset} [dict get $offsets [$inst getName]] {
        dict set insertion $corner 0.0
        dict set target $corner [expr {[dict get $arrival $corner] - $offset}]
      }
    }
    lassign [balance_residual $pin $clock $insertion $target] worst words
    utl::info FLW 964 "Clock balance: $pin on the tree, residual $words"
    if {$worst < 0.05} {
      continue
    }

    # A final buffer beside the pin drives the partition's clock input; stages ahead of it add delay one at a time
    # while that brings the worse corner nearer. The chain stands east of the pin, outside the partition.
    set box [$iterm getBBox]
    set x [expr {[[$inst getBBox] xMax] + round(8 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [odb::dbInst_create $block $final ${prefix}_clkbuf_$index]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${prefix}_clk_$index]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$driver findITerm X] connect $branch
    [$driver findITerm A] connect $tree
    lassign [balance_residual $pin $clock $insertion $target] driven driven_words
    if {abs($driven) >= abs($worst)} {
      # The buffer alone made the worse corner no better: put the pin back on the tree
      $iterm disconnect
      [$driver findITerm A] disconnect
      [$driver findITerm X] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $branch
      $iterm connect $tree
      balance_residual $pin $clock $insertion $target
      utl::info FLW 966 "Clock balance: $pin left on the tree"
      continue
    }
    set worst $driven
    set words $driven_words

    # Each new stage goes between the tree and the chain's head
    set head $driver
    set stages 0
    while {$stages < 24} {
      set input [odb::dbNet_create $block ${prefix}_clk_${index}_$stages]
      $input setSigType CLOCK
      set buffer [odb::dbInst_create $block $stage ${prefix}_clkdly_${index}_$stages]
      $buffer setLocation [expr {$x + round((2 + $stages / 4) * 4 * $dbu)}] [expr {$y + ($stages % 4) * $row_height}]
      $buffer setPlacementStatus PLACED
      [$head findITerm A] disconnect
      [$head findITerm A] connect $input
      [$buffer findITerm X] connect $input
      [$buffer findITerm A] connect $tree
      lassign [balance_residual $pin $clock $insertion $target] next next_words
      if {abs($next) >= abs($worst)} {
        # One stage more made the worse corner no better: take it out again
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        [$head findITerm A] disconnect
        odb::dbNet_destroy $input
        [$head findITerm A] connect $tree
        break
      }
      set head $buffer
      set worst $next
      set words $next_words
      incr stages
    }
    balance_residual $pin $clock $insertion $target
    utl::info FLW 965 "Clock balance: $pin behind a buffer and $stages delay stages, residual $words"
    incr index
  }
}
