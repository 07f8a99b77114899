# Monitor keep-out: a square of a fifth of the die height, centered 55%
# across and 40% up. No wire of any net may run on M1 to M4 inside it, and
# it gets no rows, cells or fill over the whole sites and rows it touches.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set keepout_side [expr {$die_height / 5.0}]
set keepout_x [expr {0.55 * $die_width}]
set keepout_y [expr {0.40 * $die_height}]

# The rows are cut far enough out that the rails on the rows' boundaries,
# 0.036 um wide, stay clear of the square with a spacing to spare. A square
# edge on a row boundary would otherwise leave an unconnected sliver of rail.
set row_height 0.270
set site_width 0.054
set rail_clearance 0.036
set keepout_x0 [expr {$core_x0 + floor(($keepout_x - $keepout_side / 2 - $core_x0) / $site_width) * $site_width}]
set keepout_x1 [expr {$core_x0 + ceil(($keepout_x + $keepout_side / 2 - $core_x0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + floor(($keepout_y - $keepout_side / 2 - $rail_clearance - $core_y0) / $row_height) * $row_height}]
set keepout_y1 [expr {$core_y0 + ceil(($keepout_y + $keepout_side / 2 + $rail_clearance - $core_y0) / $row_height) * $row_height}]
puts [format "Keep-out: %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

set keepout [list \
  [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout

# The routing blockage covers the square and reaches north and south to
# within the clearance of the boundary rails. Widened to the rows, it would
# cut them.
set square [list \
  [expr {round(($keepout_x - $keepout_side / 2) * $dbu)}] [expr {round(($keepout_y0 + $rail_clearance) * $dbu)}] \
  [expr {round(($keepout_x + $keepout_side / 2) * $dbu)}] [expr {round(($keepout_y1 - $rail_clearance) * $dbu)}]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$square
}

# Rows through the keep-out are split at its sides
lassign $keepout left bottom right top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $top || [$box yMax] <= $bottom} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  set spacing [$row getSpacing]
  set site_dbu [$site getWidth]
  set sites_west [expr {($left - $origin_x) / $site_dbu}]
  set sites_east [expr {([$box xMax] - $right) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites_west $spacing
  odb::dbRow_create $block ${name}_east $site $right $origin_y $orient HORIZONTAL $sites_east $spacing
}
