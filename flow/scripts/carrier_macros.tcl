# Partition SRAM row

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the SRAMs: the sample buffer by its instance path, the slot buffers by elimination
set sample_buffers {}
set slot_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_sample* [$inst getName]]} {
    lappend sample_buffers $inst
  } else {
    lappend slot_buffers $inst
  }
}
if {[llength $sample_buffers] != 1 || [llength $slot_buffers] != 2} {
  utl::error FLW 910 "Expected one sample buffer and two slot buffers, found [llength $sample_buffers] and [llength $slot_buffers]"
}
set slot_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slot_buffers]

# Leave a plain 10 um channel between the slot buffers, which the row cut keeps free of cells
set slot_gap [expr {10 * $dbu}]

# Place along the north edge, R0 so that the pins on the macros' lower edge face the logic
proc place_sram {inst x top} {
  set y [expr {$top - [[$inst getMaster] getHeight]}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 911 "Placed [$inst getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

place_sram [lindex $sample_buffers 0] [$core xMin] [$core yMax]

set east_edge [$core xMax]
foreach inst [lreverse $slot_buffers] {
  set width [[$inst getMaster] getWidth]
  set x [expr {(($east_edge - $width - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  place_sram $inst $x [$core yMax]
  set east_edge [expr {$x - $slot_gap}]
}
