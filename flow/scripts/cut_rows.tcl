# Rows around the macros

# Cut rows out of the narrow gaps beside and between macros, which the grid's straps cannot reach
lassign $::env(ROW_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Cut rows under hard placement blockages too, so that no cell can be legalized into them
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] ||
        [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row

    set west_sites [expr {max(0, ([$box xMin] - $x) / $pitch)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$x + int(ceil(double([$box xMax] - $x) / $pitch)) * $pitch}]
    set east_sites [expr {$sites - ($east_x - $x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
