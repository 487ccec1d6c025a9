set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# keep-out for the process and thermal monitor
# It sits at the west edge, centred, and holds no cells and no wires on M1 to M4. Rows that
# reach into it are cut back to its east side, so that no tap or filler lands there.
set keepout_x1 [$die xMin]
set keepout_x2 [expr {$keepout_x1 + round($::env(KEEPOUT_WIDTH) * $dbu)}]
set keepout_y1 [expr {([$die yMin] + [$die yMax]) / 2 - round($::env(KEEPOUT_HEIGHT) * $dbu / 2)}]
set keepout_y2 [expr {$keepout_y1 + round($::env(KEEPOUT_HEIGHT) * $dbu)}]
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first_site [expr {($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set name [$row getName]
  set origin_x [expr {[$box xMin] + $first_site * $site_width}]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
}

source flow/scan_replace.tcl
