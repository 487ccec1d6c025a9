# macro legality
# Every macro must be fixed inside the core, on the manufacturing grid, clear of the others,
# with its pin channel free of other macros.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set faults {}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name is outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] eq "R0"} {
    set channel_box [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
    lassign $channel_box x1 y1 x2 y2
    if {$x1 < [$other_box xMax] && [$other_box xMin] < $x2 && $y1 < [$other_box yMax] && [$other_box yMin] < $y2} {
      lappend faults "[$other getName] stands in the pin channel of $name"
    }
  }
}

foreach fault $faults {
  utl::warn FLW 120 $fault
}
if {[llength $faults]} {
  utl::error FLW 121 "[llength $faults] macro placement faults"
}
utl::info FLW 122 "[llength $macros] macros placed legally"
