# Flow checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![info exists ::env(CHECK_ODB)]} {
  set ::env(CHECK_ODB) $::env(RESULTS_DIR)/3_3_place_gp.odb
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Read the flow's own constraints and catch every pattern that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|matched no)} $line]} {
    puts "FAIL constraint: $line"
    incr failures
  }
}

# Every endpoint must be constrained
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
if {[regexp {(\d+) unconstrained endpoints} $messages -> count] && $count > 0} {
  puts "FAIL timing: $count unconstrained endpoints"
  incr failures
}

# Macros must be placed, fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    puts "FAIL macro: $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro: $name lies outside the core"
    incr failures
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro: $name is off the manufacturing grid"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro: $name overlaps [$other getName]"
      incr failures
    }
  }
  lappend macros $inst
}

# Every supply pin must be on its supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr failures
    }
  }
}

# Each macro supply pin must carry a via of the grid on its own layer, which check_power_grid does not ask for
proc via_bottom_layer {shape} {
  if {[$shape getTechVia] != "NULL"} {
    return [[[$shape getTechVia] getBottomLayer] getName]
  }
  return [[[$shape getBlockVia] getBottomLayer] getName]
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
    set pin_box [$iterm getBBox]
    set found 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [via_bottom_layer $shape] ni $pin_layers} {
          continue
        }
        if {[$shape xMin] >= [$pin_box xMin] && [$shape xMax] <= [$pin_box xMax] &&
            [$shape yMin] >= [$pin_box yMin] && [$shape yMax] <= [$pin_box yMax]} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {!$found} {
      puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] has no grid via"
      incr failures
    }
  }
}

# Check the grid itself with the cells set aside, since they are not on their rows before legalization
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus UNPLACED
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name}]} {
    puts "FAIL supply: the $net_name grid falls apart"
    incr failures
  }
}

if {$failures} {
  puts "FLOW CHECK FAIL: $failures problems"
  exit 1
}
puts "FLOW CHECK PASS"
