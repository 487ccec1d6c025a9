# supply connections
# Every supply pin must be on its net, and each net must reach its block pins. Before
# placement the grid check leaves out the cells that have no place yet.
set block [ord::get_db_block]
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 130 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  utl::error FLW 131 "$open supply pins are not connected"
}

set placed 1
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set placed 0
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {$placed} {
      check_power_grid -net [$net getName]
    } else {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}
