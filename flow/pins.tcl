set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle_y [expr {$die_height / 2}]
set middle_x [expr {$die_width / 2}]

# Pins lie on the tracks of their layer, spread evenly from start to end along one edge.
# Neighbours alternate between the two layers of the edge.
proc place_edge_pins {names edge layers start end} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($end - $start) / max($count - 1, 1)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set along [expr {$start + $i * $step}]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin lines pitch
    } else {
      lassign [$grid getGridPatternX 0] origin lines pitch
    }
    set track [expr {$origin + round((round($along * $dbu) - $origin) / double($pitch)) * $pitch}]
    set along [expr {double($track) / $dbu}]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length 0.2
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $length / 2}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

# lane groups, west
# Each group runs from north to south in subcarrier order, with its forwarded clock and slot
# strobe at the middle. Groups 0 and 1 sit above the keep-out, 2 and 3 below it.
set edge_gap 1.0
set group_gap 2.0
set keepout_top [expr {$middle_y + $::env(KEEPOUT_HEIGHT) / 2.0 + $edge_gap}]
set keepout_bottom [expr {$middle_y - $::env(KEEPOUT_HEIGHT) / 2.0 - $edge_gap}]
set north_span [expr {($die_height - $edge_gap - $keepout_top - $group_gap) / 2}]
set south_span [expr {($keepout_bottom - $edge_gap - $group_gap) / 2}]
set group_top [list \
  [expr {$die_height - $edge_gap}] \
  [expr {$die_height - $edge_gap - $north_span - $group_gap}] \
  $keepout_bottom \
  [expr {$keepout_bottom - $south_span - $group_gap}]]
set group_span [list $north_span $north_span $south_span $south_span]
for {set g 0} {$g < 4} {incr g} {
  set names {}
  for {set i 0} {$i < 4} {incr i} {
    if {$i == 2} {
      lappend names fclk$g lg${g}_slot
    }
    for {set bit [expr {32 * $i}]} {$bit < 32 * $i + 32} {incr bit} {
      lappend names "lg${g}_data\[$bit\]"
    }
    lappend names "lg${g}_valid\[$i\]"
  }
  set top [lindex $group_top $g]
  place_edge_pins $names west {M4 M6} $top [expr {$top - [lindex $group_span $g]}]
}

# client stream, east
# Lanes run from north to south, with tag, valid and lane count between lanes 7 and 8.
set names {}
for {set lane 0} {$lane < 16} {incr lane} {
  if {$lane == 8} {
    for {set bit 5} {$bit >= 0} {incr bit -1} { lappend names "cl_tag\[$bit\]" }
    lappend names cl_valid
    for {set bit 4} {$bit >= 0} {incr bit -1} { lappend names "cl_lanes\[$bit\]" }
  }
  for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
    lappend names "cl_data\[$bit\]"
  }
}
place_edge_pins $names east {M4 M6} [expr {$die_height - $edge_gap}] $edge_gap

# core clock, register port, sync, resets and scan, north
# The core clock takes the middle. Register port and sync lie east of it, over the grant maps,
# and resets and scan west of it.
set pitch 0.48
place_edge_pins core_clk north M7 $middle_x $middle_x

set names {scan_clk test_mode scan_en rst_core_n rst_lg0_n rst_lg1_n rst_lg2_n rst_lg3_n}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set count [llength $names]
place_edge_pins $names north {M5 M7} [expr {$middle_x - $pitch}] [expr {$middle_x - $count * $pitch}]

set names {gc_sync reg_req reg_we reg_ack}
for {set bit 0} {$bit < 12} {incr bit} { lappend names "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "reg_wdata\[$bit\]" "reg_rdata\[$bit\]" }
set count [llength $names]
place_edge_pins $names north {M5 M7} [expr {$middle_x + $pitch}] [expr {$middle_x + $count * $pitch}]

# Fixed pins are kept by the pin placer of the placement stage, which runs again there.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 102 "pin [$bterm getName] has no fixed place"
  }
}
