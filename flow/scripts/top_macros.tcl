# Top macros and keep-out

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_y [expr {round(0.42 * $dbu)}]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "carrier_demod"} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
  utl::error FLW 930 "Expected four partitions and two SRAMs, found [llength $partitions] and [llength $srams]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

proc fix_at {inst x y {orient R0}} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 931 [format "Placed %s at (%.2f, %.2f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Stack the partitions from carrier 0 in the south, with their east edges one channel short of the top column.
# Rounding keeps the channel at or under its width and the partitions' pins on the Metal3 tracks.
set column_x [expr {round([$die xMin] + $::env(TOP_COLUMN) * [$die dx])}]
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set x [expr {$column_x - round($::env(CHANNEL_WIDTH) * $dbu) - $partition_width}]
set x [expr {int(ceil(double($x - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
set pitch [expr {$partition_height + int(ceil($::env(PARTITION_GAP) * $dbu / $track_y)) * $track_y}]
set y [$core yMin]
foreach inst $partitions {
  fix_at $inst $x $y
  set y [expr {$y + $pitch}]
}

# Keep cells out of the gaps between partitions during global placement
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set blockage [odb::dbBlockage_create $block $x [[$lower getBBox] yMax] [expr {$x + $partition_width}] [[$upper getBBox] yMin]]
  $blockage setSoft
}

# Put the elastic buffers at the south-east of the top column, one channel above the core edge, with their pin rows
# facing each other across a region of logic. The lower one is mirrored so that its pins face north. Two pin rows
# facing one way left the lower SRAM's logic on both of its sides, and its wires were routed over the SRAMs.
set x [expr {(([$core xMax] - [[[lindex $srams 0] getMaster] getWidth] - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
set y [expr {[$core yMin] + int(ceil($::env(CHANNEL_WIDTH) * $dbu / $track_y)) * $track_y}]
fix_at [lindex $srams 0] $x $y MX
set y [expr {$y + [[[lindex $srams 0] getMaster] getHeight] + int(ceil($::env(SRAM_GAP) * $dbu / $track_y)) * $track_y}]
fix_at [lindex $srams 1] $x $y

# Keep the fuse bank's corner free of cells and of every layer below TopMetal2
set keepout_x [expr {round([$die xMin] + $::env(KEEPOUT_X) * [$die dx])}]
set keepout_y [expr {round([$die yMin] + $::env(KEEPOUT_Y) * [$die dy])}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2"} {
    odb::dbObstruction_create $block $layer $keepout_x $keepout_y [$die xMax] [$die yMax]
  }
}
utl::info FLW 932 [format "Keep-out from (%.2f, %.2f)" [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns $keepout_y]]

# Keep the row below the keep-out empty too. A cell's supply rails and wells reach 0.22 um past its row's edge, and
# from the row under the keep-out they entered it (hand-off abstract of run top-eco-1).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
odb::dbBlockage_create $block $keepout_x [expr {$keepout_y - $row_height}] [$die xMax] $keepout_y
