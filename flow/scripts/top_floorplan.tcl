# Top size

source $::env(FLOW_SCRIPTS)/scan_replace.tcl

# Take the partition's outline from its abstract
set partition [[ord::get_db] findMaster carrier_demod]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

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

# Put the partitions' east edge one channel short of the top column, and make the die DIE_ASPECT times as wide as tall
set die_width [expr {($margin_x + $::env(WEST_STRIP) + $partition_width + $::env(CHANNEL_WIDTH)) / $::env(TOP_COLUMN)}]
set die_height [expr {$die_width / $::env(DIE_ASPECT)}]

# Grow the die if the stack of four partitions does not fit its height
set stack [expr {4 * $partition_height + 3 * $::env(PARTITION_GAP) + 2 * $margin_y}]
if {$die_height < $stack} {
  set die_height $stack
  set die_width [expr {$die_height * $::env(DIE_ASPECT)}]
}

# Round the core to whole sites and rows
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the top column's utilization: the top's own cells and SRAMs over the column less the keep-out
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {$master ne $partition} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set column_area [expr {(1 - $::env(TOP_COLUMN)) * $die_width * $core_height - (1 - $::env(KEEPOUT_X)) * $die_width * (1 - $::env(KEEPOUT_Y)) * $die_height}]
utl::info FLW 903 [format "Die %.2f x %.2f um (%.4f), top column %.1f um wide at %.1f%% utilization" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {(1 - $::env(TOP_COLUMN)) * $die_width}] [expr {100 * $area / $column_area}]]
