# Rows around the macros

# IHP needs no taps. Cutting the rows a halo away from each macro keeps cells
# clear of the macro pins.
cut_rows -halo_width_x $::env(LIDAR_MACRO_HALO) -halo_width_y $::env(LIDAR_MACRO_HALO)

# The global placer counts every placement blockage as fixed area inside each
# fence region as well (GPL-0301, 114% in the west fence), so the gaps that
# macros.tcl marked with soft blockages lose their rows instead, and the
# blockages are removed. Nothing is placed in those gaps, buffers included.
set block [ord::get_db_block]
set cut 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
        [$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    set left [expr {max(0, ([$box xMin] - $origin_x) / $site_width)}]
    set right_start [expr {min($sites, ([$box xMax] - $origin_x + $site_width - 1) / $site_width)}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $site_width
    }
    if {$right_start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $right_start * $site_width}] $origin_y \
        $orient HORIZONTAL [expr {$sites - $right_start}] $site_width
    }
    incr cut
  }
  odb::dbBlockage_destroy $blockage
}
puts "rows: $cut rows cut at the gaps between the south macros"
