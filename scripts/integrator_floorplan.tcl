# Hand-off abstract in a test floorplan

proc check {text} {
  puts "integrator check floorplan: $text"
}

# Read the kit's technology, the approved cells and the block, whose timing model gives its pins their directions
read_liberty $::env(INTEGRATOR_BLOCK_LIBERTY)
read_lef $::env(INTEGRATOR_TECH_LEF)
read_lef $::env(INTEGRATOR_CELL_LEF)
read_lef $::env(INTEGRATOR_BLOCK_LEF)
read_verilog $::env(INTEGRATOR_WRAPPER)
link_design demod_wrapper
check "linked demod_wrapper to the abstract of demod_top"

# Check that every port of the netlist reaches a pin of the same name, and that no signal pin is left over. The
# reader drops a connection to a pin that the abstract lacks without a word.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster demod_top]
set unconnected {}
foreach port [$block getBTerms] {
  set reached 0
  foreach term [[$port getNet] getITerms] {
    if {[[$term getInst] getName] eq "u_demod" && [[$term getMTerm] getName] eq [$port getName]} {
      set reached 1
    }
  }
  if {!$reached} {
    lappend unconnected [$port getName]
  }
}
if {[llength $unconnected]} {
  utl::error FLW 981 "[llength $unconnected] ports of the netlist have no pin in the abstract: [lrange $unconnected 0 9]"
}
set spare {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  } elseif {[$block findBTerm [$term getName]] eq "NULL"} {
    lappend spare [$term getName]
  }
}
if {[llength $spare]} {
  utl::error FLW 982 "the abstract has [llength $spare] signal pins that the netlist lacks: [lrange $spare 0 9]"
}
if {[lsort $supplies] ne {VDD VSS}} {
  utl::error FLW 983 "the abstract's supply pins are {$supplies}, expected VDD and VSS"
}
check "[llength [$block getBTerms]] ports of the netlist reach their pins, supplies [join $supplies {, }]"

# Place the block in a die with a margin for the wrapper's pins and their routes. The core's edges sit on the site
# grid (0.48 by 3.78 um).
set margin 60.48
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {ceil(($width + 2 * $margin) / 0.48) * 0.48}]
set die_height [expr {ceil(($height + 2 * $margin) / 3.78) * 3.78}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]" -site CoreSite
make_tracks
place_macro -macro_name u_demod -location "$margin $margin" -orientation R0
check "demod_top ([format %.2f $width] x [format %.2f $height] um) placed in a die of [format %.2f $die_width] x [format %.2f $die_height] um"

# Route every pin of the block to a pin of the die
place_pins -hor_layers Metal3 -ver_layers Metal2
set_routing_layers -signal Metal2-Metal5

# Place a cell at the centre of the fuse bank's keep-out, in the row that holds the centre. The keep-out is the
# block's north-east corner, by the fractions of its width and height where it begins.
set keepout_x [expr {$margin + $::env(INTEGRATOR_KEEPOUT_X) * $width}]
set keepout_y [expr {$margin + $::env(INTEGRATOR_KEEPOUT_Y) * $height}]
set keepout_top_x [expr {$margin + $width}]
set keepout_top_y [expr {$margin + $height}]
set centre_x [ord::microns_to_dbu [expr {($keepout_x + $keepout_top_x) / 2}]]
set centre_y [ord::microns_to_dbu [expr {($keepout_y + $keepout_top_y) / 2}]]
set row {}
foreach candidate [$block getRows] {
  set row_box [$candidate getBBox]
  if {[$row_box yMin] <= $centre_y && $centre_y < [$row_box yMax]} {
    set row $candidate
    break
  }
}
if {$row eq {}} {
  utl::error FLW 990 "no row holds the keep-out's centre"
}
set site_width [[$row getSite] getWidth]
set probe_x [expr {[$row_box xMin] + ($centre_x - [$row_box xMin]) / $site_width * $site_width}]
set probe [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] keepout_probe]
$probe setOrient [$row getOrient]
$probe setLocation $probe_x [$row_box yMin]
$probe setPlacementStatus PLACED
check [format "keep-out (%.2f, %.2f) to (%.2f, %.2f) um, keepout_probe placed at (%.2f, %.2f)" \
  $keepout_x $keepout_y $keepout_top_x $keepout_top_y [ord::dbu_to_microns $probe_x] [ord::dbu_to_microns [$row_box yMin]]]

# Check the cell against the block's obstructions on every layer, in the block's coordinates since it sits in R0
set origin [[$block findInst u_demod] getLocation]
set probe_box [$probe getBBox]
set probe_x0 [expr {[$probe_box xMin] - [lindex $origin 0]}]
set probe_y0 [expr {[$probe_box yMin] - [lindex $origin 1]}]
set probe_x1 [expr {[$probe_box xMax] - [lindex $origin 0]}]
set probe_y1 [expr {[$probe_box yMax] - [lindex $origin 1]}]
set blocked {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction xMin] < $probe_x1 && $probe_x0 < [$obstruction xMax] &&
      [$obstruction yMin] < $probe_y1 && $probe_y0 < [$obstruction yMax]} {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
}
if {[llength $blocked]} {
  utl::error FLW 985 "keepout_probe overlaps demod_top's obstructions on [join [lsort -unique $blocked] {, }]"
}
check "keepout_probe overlaps none of demod_top's [llength [$master getObstructions]] obstructions"

# Legalize the cell where it stands. check_placement can't judge it, because its padding check takes the block's
# bounding box and ignores the OVERLAP outline, so detailed_placement must leave the cell in place instead.
detailed_placement
set moved [expr {abs([lindex [$probe getLocation] 0] - $probe_x) + abs([lindex [$probe getLocation] 1] - [$row_box yMin])}]
if {$moved} {
  utl::error FLW 986 [format "detailed_placement moved keepout_probe by %.2f um, out of the keep-out" [ord::dbu_to_microns $moved]]
}
check "detailed_placement leaves keepout_probe in the keep-out"

# Connect the cell to new die pins east and north of the keep-out, so that both its routes enter the keep-out from
# outside the block
set probe_nets {}
foreach {name term direction layer x y size} [list \
    keepout_in A INPUT Metal3 $die_width [expr {($keepout_y + $keepout_top_y) / 2}] {0.72 0.2} \
    keepout_out X OUTPUT Metal2 [expr {($keepout_x + $keepout_top_x) / 2}] $die_height {0.2 0.72}] {
  set net [odb::dbNet_create $block $name]
  [odb::dbBTerm_create $net $name] setIoType $direction
  [$probe findITerm $term] connect $net
  place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size $size -force_to_die_boundary
  lappend probe_nets $net
}

global_route -critical_nets_percentage 0
set nets 0
set unrouted {}
foreach net [$block getNets] {
  incr nets
  if {![llength [$net getGuides]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 984 "[llength $unrouted] of $nets nets have no global route, such as [lrange $unrouted 0 4]"
}
check "$nets nets routed globally from the die's pins to the block's and to keepout_probe"

# Route every net in detail against the block's obstructions. The kit's LEF58 enclosure rules without a cut class
# draw one warning per cut layer, which says nothing of the views.
suppress_message DRT 349
detailed_route -verbose 0
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::error FLW 987 "detailed routing left $violations violations"
}
check "$nets nets routed in detail on Metal2 to Metal5 without violations"

# Follow each of the cell's routes from the die pin to the cell's pin, and measure it inside the keep-out on Metal2 to
# Metal5
proc touches {box x0 y0 x1 y1} {
  expr {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]}
}
set keepout_x0 [ord::microns_to_dbu $keepout_x]
set keepout_y0 [ord::microns_to_dbu $keepout_y]
set keepout_x1 [ord::microns_to_dbu $keepout_top_x]
set keepout_y1 [ord::microns_to_dbu $keepout_top_y]
foreach net $probe_nets {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 988 "$name has no detailed route"
  }
  set die_pin [[$block findBTerm $name] getBBox]
  set cell_pin [[lindex [$net getITerms] 0] getBBox]
  set reached {}
  set inside 0
  set layers {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      if {[touches $die_pin $x0 $y0 $x1 $y1]} {
        lappend reached die
      }
      if {[touches $cell_pin $x0 $y0 $x1 $y1]} {
        lappend reached cell
      }
      if {[$shape isVia]} {
        continue
      }
      set dx [expr {min($x1, $keepout_x1) - max($x0, $keepout_x0)}]
      set dy [expr {min($y1, $keepout_y1) - max($y0, $keepout_y0)}]
      set layer [[$shape getTechLayer] getName]
      if {$dx > 0 && $dy > 0 && $layer in {Metal2 Metal3 Metal4 Metal5}} {
        set inside [expr {$inside + max($dx, $dy)}]
        lappend layers $layer
      }
    }
  }
  if {"die" ni $reached || "cell" ni $reached} {
    utl::error FLW 988 "the route of $name does not reach from its die pin to keepout_probe"
  }
  if {$inside == 0} {
    utl::error FLW 989 "the route of $name runs nowhere inside the keep-out on Metal2 to Metal5"
  }
  check [format "%s routed from its die pin to keepout_probe, %.2f um inside the keep-out on %s" \
    $name [ord::dbu_to_microns $inside] [join [lsort -unique $layers] {, }]]
}
check PASS
