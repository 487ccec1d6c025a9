set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# banks and grant maps by name
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      if {![regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
        utl::error FLW 110 "bank macro $name has no bank number in its name"
      }
      set banks($bank) $inst
    }
    fakeram7_256x32 {
      if {![regexp {u_map_(a|b)} $name -> map]} {
        utl::error FLW 111 "grant map macro $name is neither u_map_a nor u_map_b"
      }
      set maps($map) $inst
    }
  }
}
if {[array size banks] != 8 || [array size maps] != 2} {
  utl::error FLW 112 "found [array size banks] banks and [array size maps] grant maps, expected 8 and 2"
}

# Macro pins are on the west edge (R0), or on the east edge once mirrored (MY). They sit on
# the M4 tracks when the origin is a multiple of 48 nm in y. Their centres, 12 nm inside the
# edge, fall on the M5 tracks when a west edge is on a multiple of 48 nm and an east edge
# 24 nm past one.
set pitch [expr {round(0.048 * $dbu)}]
set pin_inset [expr {round(0.012 * $dbu)}]
proc snap_up {value pitch} {
  return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
}
set macro_width [[$banks(0) getMaster] getWidth]
set bank_height [[$banks(0) getMaster] getHeight]
set map_height [[$maps(a) getMaster] getHeight]

# columns
# The west column starts just east of the vertical centre line and faces west, and the east
# column stands back to back with it and faces east.
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set west_x [snap_up [expr {$middle_x + round(1.0 * $dbu)}] $pitch]
set east_edge [expr {[snap_up [expr {$west_x + 2 * $macro_width}] $pitch] + 2 * $pin_inset}]
set east_x [expr {$east_edge - $macro_width}]

# rows
# Bank pairs 0-1 and 2-3 fill the north half and 4-5 and 6-7 the south half, with the grant
# maps on top. The stack is centred on the horizontal centre line, and moves south only as
# far as the maps need, while every bank stays in its half by its centre.
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set north_room [expr {round($::env(MACRO_NORTH_CHANNEL) * $dbu)}]
set stack_top [expr {[$core yMax] - $north_room - $map_height}]
set bottom [expr {$middle_y - 2 * $bank_height}]
if {$bottom + 4 * $bank_height > $stack_top} {
  set bottom [expr {$stack_top - 4 * $bank_height}]
}
set bottom [expr {($bottom / $pitch) * $pitch}]
if {$bottom + 2.5 * $bank_height < $middle_y || $bottom < [$core yMin]} {
  utl::error FLW 113 "the outline is too short for four bank rows and the grant maps"
}

for {set row 0} {$row < 4} {incr row} {
  set y [expr {$bottom + (3 - $row) * $bank_height}]
  set placement([expr {2 * $row}]) [list $banks([expr {2 * $row}]) $west_x $y R0]
  set placement([expr {2 * $row + 1}]) [list $banks([expr {2 * $row + 1}]) $east_x $y MY]
}
set maps_y [expr {$bottom + 4 * $bank_height}]
set placement(a) [list $maps(a) $west_x $maps_y R0]
set placement(b) [list $maps(b) $east_x $maps_y MY]

foreach key [lsort [array names placement]] {
  lassign $placement($key) inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 114 [format "%s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $orient]
}

# pin channels
# A soft blockage keeps the first logic placement out of a strip in front of each column's
# pins, so that the pins keep room for their wires. Repair buffers may still go there.
set clearance [expr {round($::env(MACRO_PIN_CLEARANCE) * $dbu)}]
set stack_top [expr {$maps_y + $map_height}]
set west_blockage [odb::dbBlockage_create $block [expr {$west_x - $clearance}] $bottom $west_x $stack_top]
$west_blockage setSoft
set east_blockage [odb::dbBlockage_create $block [expr {$east_x + $macro_width}] $bottom \
  [expr {$east_x + $macro_width + $clearance}] $stack_top]
$east_blockage setSoft
