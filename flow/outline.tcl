# synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core 3:2 tall at the target utilization, on the site grid
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(OUTLINE_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]
set height [expr {$width * $::env(OUTLINE_ASPECT)}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

# The margin is a whole number of rows and sites, so rows and rails stay on the global grid.
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
