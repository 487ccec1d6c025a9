# macro clock pins onto the register tree
# Each macro clock pin joins the leaf net of the nearest tree buffer that clocks registers
# directly, behind no clock gate, so a macro is clocked with the flops around it.
set block [ord::get_db_block]
set root [lindex $::macro_clock_pins 0 1]
set leaves {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set clocks_registers 1
    } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$clocks_registers && $driver ne "NULL"} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 161 "no register leaf found below [$root getName]"
}

foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# constraints with the tree
# The placement SDC carries the lane clocks' insertion estimate, which the flow SDC leaves out
# once the tree is built. It is removed here before the SDC is read again.
# Reading the SDC over a built timing graph crashes in set_load on the supply ports, which have
# no timing vertex, so the graph is dropped first and rebuilt at the next timing update.
unset_clock_latency [get_clocks fclk*]
sta::network_changed
set ::clock_tree_built 1
source $::env(POST_CTS_SDC)
estimate_parasitics -placement

proc timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner]]
  }
}
timing_summary "before repair"

# timing repair
# Setup goes first, so that hold buffers are checked against the repaired paths. A pass limit
# bounds setup repair on a netlist that cannot close.
if {$::env(SETUP_REPAIR_PASSES) eq ""} {
  repair_timing_helper -setup
} elseif {$::env(SETUP_REPAIR_PASSES) > 0} {
  repair_timing_helper -setup -max_passes $::env(SETUP_REPAIR_PASSES)
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary "after repair"
report_clock_skew -setup
