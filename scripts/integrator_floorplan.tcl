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
check "$nets nets routed from the die's pins to the block's"
check PASS
