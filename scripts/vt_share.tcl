set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $design
set limit 28.0

# cells by threshold voltage
# Taps, fillers, decaps and the macros are not logic and are left out of the count.
set counts [dict create L 0 R 0 SL 0 SRAM 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavor]} {
    puts "FAIL vt_share: cell [$inst getName] has the unknown master $name"
    exit 1
  }
  dict incr counts $flavor
  incr cells
}
if {!$cells} {
  puts "FAIL vt_share: no standard cells in $design"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$share > $limit} {
  puts [format "FAIL vt_share: SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS vt_share: SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
