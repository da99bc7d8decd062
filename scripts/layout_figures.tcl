# Layout figures for the integration notes

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# die
set die [$block getDieArea]
puts "die: [um [$die xMin]] [um [$die yMin]] to [um [$die xMax]] [um [$die yMax]]"

# macros and partitions
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  puts "macro [$inst getName] ([$master getName]): x [um [$box xMin]] to [um [$box xMax]],\
    y [um [$box yMin]] to [um [$box yMax]], [$inst getOrient]"
}

# pins by group
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  regsub {\[.*$} $name {} base
  if {[regexp {^(smp[0-9]*|ahb|dec|scan|cfg|sb)_} $base -> prefix]} {
    set base ${prefix}_*
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge north
      }
      dict lappend groups "$edge $base" [list $name $x $y [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
foreach key [lsort [dict keys $groups]] {
  set pins [dict get $groups $key]
  set edge [lindex $key 0]
  set low {}
  set high {}
  foreach pin $pins {
    lassign $pin name x y xmin xmax ymin ymax
    if {$edge in {west east}} {
      set a $ymin
      set b $ymax
    } else {
      set a $xmin
      set b $xmax
    }
    if {$low eq "" || $a < $low} {
      set low $a
    }
    if {$high eq "" || $b > $high} {
      set high $b
    }
  }
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  puts "pins $key: [llength $pins], $axis [um $low] to [um $high]"
  if {[llength $pins] <= 8} {
    foreach pin [lsort -index 0 $pins] {
      lassign $pin name x y
      puts "  $name centre x [um $x] y [um $y]"
    }
  }
}

# supply straps on the top metal
set top_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} {
        continue
      }
      lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax] \
        [expr {[$wire yMax] - [$wire yMin]}]]
    }
  }
  set straps [lsort -integer -index 0 $straps]
  puts "straps $net_name on TopMetal2: [llength $straps] shapes"
  foreach strap $straps {
    lassign $strap y xmin xmax width
    puts "  y [um $y], x [um $xmin] to [um $xmax], width [um $width]"
  }
}

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
puts "clock gates (sg13g2_slgcp_1): $gates"
