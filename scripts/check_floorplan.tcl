source $::env(SCRIPTS_DIR)/load.tcl
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set ::env(RESULTS_DIR) [file dirname $design]
load_design [file tail $design] 3_place.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# outline and utilization
foreach {name measured frozen} [list "core width" [$core dx] $::env(OUTLINE_CORE_WIDTH) \
    "core height" [$core dy] $::env(OUTLINE_CORE_HEIGHT) "die width" [$die dx] $::env(OUTLINE_DIE_WIDTH) \
    "die height" [$die dy] $::env(OUTLINE_DIE_HEIGHT)] {
  if {abs($measured - round($frozen * $dbu)) > 1} {
    fault "$name is [um $measured] um, not the frozen $frozen um"
  }
}
# Fillers and decaps of a routed database fill the rows and do not count.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
# A utilization outside the bounds lands only as a miss listed under placed_utilization in the
# pending list that the caller names (the test command's check after placement); the check on
# the final database names none, so there it always fails.
set listed 0
set misses 0
if {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) ne ""} {
  set pending_file [open $::env(FLOORPLAN_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[lindex [split $line] 0] eq "placed_utilization"} {
      set listed 1
    }
  }
  close $pending_file
}
if {$utilization < $::env(PLACED_UTILIZATION_MIN) || $utilization > $::env(PLACED_UTILIZATION_MAX)} {
  set text [format "placed utilization %.1f%% is outside %s%% to %s%%" $utilization \
    $::env(PLACED_UTILIZATION_MIN) $::env(PLACED_UTILIZATION_MAX)]
  if {$listed} {
    puts "MISS $text, listed as placed_utilization in $::env(FLOORPLAN_PENDING)"
    incr misses
  } else {
    fault $text
  }
}

# keep-out
set keepout_x1 [$die xMin]
set keepout_x2 [expr {$keepout_x1 + round($::env(KEEPOUT_WIDTH) * $dbu)}]
set keepout_y1 [expr {$middle_y - round($::env(KEEPOUT_HEIGHT) * $dbu / 2)}]
set keepout_y2 [expr {$keepout_y1 + round($::env(KEEPOUT_HEIGHT) * $dbu)}]

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
      [covers [$blockage getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    set blocked 1
  }
}
if {!$blocked} {
  fault "no hard placement blockage covers the keep-out"
}
foreach layer_name {M1 M2 M3 M4} {
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && [covers $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fault "no $layer_name routing blockage covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    fault "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
    fault "row [$row getName] reaches into the keep-out"
  }
}

# pins
# Each port is found by its interface, and its edge and layer follow from it.
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$::die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$::die yMax]} {
    set edge north
  } else {
    set edge south
  }
  return [list $edge $layer $x $y]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {![llength $place]} {
    fault "pin $name is not placed"
    continue
  }
  lassign $place edge layer x y
  if {[regexp {^(lg([0-3])_|fclk([0-3])$)} $name -> - lane_group clock_group]} {
    set group [expr {$lane_group ne "" ? $lane_group : $clock_group}]
    lappend group_y($group) $y
    if {$name eq "fclk$group"} {
      set clock_y($group) $y
    }
    set want_edge west
    set want_layers {M4 M6}
  } elseif {[regexp {^cl_(data\[([0-9]+)\])?} $name -> - bit]} {
    if {$bit ne ""} {
      lappend lane_y([expr {$bit / 32}]) $y
    } else {
      lappend middle_pins_y $y
    }
    set want_edge east
    set want_layers {M4 M6}
  } else {
    if {$name eq "core_clk" && abs($x - $middle_x) > $dbu} {
      fault "core_clk is [um [expr {$x - $middle_x}]] um from the middle of the north edge"
    }
    set want_edge north
    set want_layers {M5 M7}
  }
  if {$edge ne $want_edge || $layer ni $want_layers} {
    fault "pin $name is on the $edge edge on $layer, not the $want_edge edge on [join $want_layers { or }]"
  }
  if {$edge eq "west" && $y > $keepout_y1 && $y < $keepout_y2} {
    fault "pin $name is beside the keep-out"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc span {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

for {set group 0} {$group < 4} {incr group} {
  lassign [span $group_y($group)] low high
  if {$group < 2 && $low < $keepout_y2} {
    fault "lane group $group reaches below the top of the keep-out"
  }
  if {$group >= 2 && $high > $keepout_y1} {
    fault "lane group $group reaches above the bottom of the keep-out"
  }
  if {$group > 0 && [lindex [span $group_y([expr {$group - 1}])] 0] < $high} {
    fault "lane group $group is not below lane group [expr {$group - 1}]"
  }
  set offset [expr {abs($clock_y($group) - ($low + $high) / 2.0)}]
  if {$offset > 2 * $dbu} {
    fault "fclk$group is [um $offset] um from the middle of its group"
  }
}
for {set lane 1} {$lane < 16} {incr lane} {
  if {[mean $lane_y($lane)] >= [mean $lane_y([expr {$lane - 1}])]} {
    fault "cl_data lane $lane is not south of lane [expr {$lane - 1}]"
  }
}
lassign [span $middle_pins_y] low high
if {$low < [lindex [span $lane_y(8)] 1] || $high > [lindex [span $lane_y(7)] 0]} {
  fault "cl_tag, cl_valid and cl_lanes are not between lanes 7 and 8"
}

# macros
set macro_pitch [expr {round(0.048 * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set banks_top 0
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![$inst isFixed]} {
    fault "macro $name is not fixed"
  }
  if {[$box yMin] % $macro_pitch} {
    fault "macro $name is off the M4 tracks"
  }
  if {[regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
    set want_orient [expr {$bank % 2 ? "MY" : "R0"}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$bank < 4 && $centre_y < $middle_y || $bank >= 4 && $centre_y > $middle_y} {
      fault "bank $bank is in the wrong half"
    }
    set column_x($bank) [$box xMin]
    set banks_top [expr {max($banks_top, [$box yMax])}]
  } elseif {[regexp {u_map_(a|b)} $name -> map]} {
    set want_orient [expr {$map eq "b" ? "MY" : "R0"}]
    lappend map_bottoms [$box yMin]
  } else {
    fault "macro $name is neither a bank nor a grant map"
    continue
  }
  if {$orient ne $want_orient} {
    fault "macro $name is $orient, not $want_orient"
  }
  if {[$box xMin] < $middle_x} {
    fault "macro $name is west of the vertical centre line"
  }
  if {$orient eq "R0"} {
    set channel_box [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set channel_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
  }
  if {[lindex $channel_box 0] < [$core xMin] || [lindex $channel_box 2] > [$core xMax]} {
    fault "the pin channel of $name leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] {*}$channel_box]} {
      fault "[$other getName] stands in the pin channel of $name"
    }
  }
}
if {[llength $macros] != 10} {
  fault "found [llength $macros] macros, not 10"
}
foreach bank {0 2 4 6} {
  if {$column_x($bank) >= $column_x([expr {$bank + 1}])} {
    fault "bank $bank is not in the west column beside bank [expr {$bank + 1}]"
  }
}
foreach bottom $map_bottoms {
  if {$bottom < $banks_top} {
    fault "a grant map is not above the banks"
  }
}

# scan chains
# Each chain is followed from its scan input through SI and QN, and through any repair
# buffers, to its scan output. All its flops must share one clock.
proc reach {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained 0
set limit [llength [$block getInsts]]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set domains {}
  set length 0
  set last ""
  set ports {}
  while {$net ne "NULL" && $length <= $limit} {
    lassign [reach $net] next ports
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    incr length
    foreach clock [get_property [get_pins [$last getName]/CLK] clocks] {
      dict set domains [get_name $clock] 1
    }
    set net [[$last findITerm QN] getNet]
  }
  if {!$length || "scan_out\[$chain\]" ni $ports} {
    fault "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {[dict size $domains] != 1} {
    fault "scan chain $chain spans the clocks [dict keys $domains]"
  } elseif {[regexp $::env(SCAN_TAIL_EXCLUDE) [$last getName]]} {
    fault "scan chain $chain ends on the synchronizer flop [$last getName]"
  } else {
    puts "scan chain $chain: $length flops on [dict keys $domains]"
  }
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$chained != $flops} {
  fault "$chained of $flops flops are in the scan chains"
}

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2"} {
  fault "signal routing is set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
if {$misses} {
  puts "check_floorplan: no fault, $misses listed miss"
} else {
  puts "check_floorplan: clean"
}
