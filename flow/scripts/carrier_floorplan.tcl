# Partition size

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Sum the cells and SRAMs, which fill the core to the starting utilization
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_area [expr {$area * 100.0 / $::env(PARTITION_UTILIZATION)}]

# Shape the partition so that four of them, stacked with their gaps, fill the die's height while
# their east edges stop one channel short of the top column. That gives width = a * height + b.
# The top keeps the same margins around its core as the partition.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin_x [expr {9 * $site_width}]
set margin_y $row_height
set column [expr {$::env(TOP_COLUMN) * $::env(DIE_ASPECT)}]
set a [expr {4 * $column}]
set b [expr {$column * (3 * $::env(PARTITION_GAP) + 2 * $margin_y) - $margin_x - $::env(WEST_STRIP) - $::env(CHANNEL_WIDTH)}]

# Solve (a * height + b - 2 * margin_x) * (height - 2 * margin_y) = core area
set linear [expr {$b - 2 * $margin_x - 2 * $a * $margin_y}]
set constant [expr {-2 * $margin_y * ($b - 2 * $margin_x) - $core_area}]
set height [expr {(-$linear + sqrt($linear * $linear - 4 * $a * $constant)) / (2 * $a)}]

# Round the height down to whole rows, so that the stack always fits the die, and the width up to whole sites
set core_height [expr {floor(($height - 2 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {ceil(($core_area / $core_height) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 902 [format "Partition %.2f x %.2f um for %.0f um2 of cells and SRAMs at %s%%" \
  $die_width $die_height $area $::env(PARTITION_UTILIZATION)]
