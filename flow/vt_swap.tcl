# Threshold-voltage swap of the logic on failing setup paths, before the timing repair.
#
# The placed slow-corner paths of the block miss the period by a few gate delays on thousands of
# endpoints in every unit, and synthesis maps in LVT and RVT only. The repair's own VT move
# swaps one driver at a time, worst endpoint first, and ran out of steps long before it reached
# most endpoints (runs/vt_swap.rst). This pass swaps every LVT and RVT logic cell on the worst
# path to each failing endpoint to its SLVT twin of the same footprint, round by round, until no
# endpoint fails, a round swaps nothing or the SLVT share reaches its bound. The bound stays
# below the specification's 28% of cells, to leave room for the cells that the clock tree and the
# hold repair add in RVT and LVT. Flops, clock gates, latches and clock cells keep their flavor.
# Placement does not change, since the twins share their footprint.

proc vt_swap_logic_cells {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# refresh is the command that gives the timer the parasitics again after each round: swapping a
# cell's master drops the parasitics of its nets in the timer, which then times them without
# wires (the first probe of this pass read far too good a slack that way, runs/vt_swap.rst).
proc vt_swap_failing_paths {share_limit rounds paths_per_round refresh} {
  set db [ord::get_db]
  lassign [vt_swap_logic_cells] cells slvt
  set bound [expr {int($cells * $share_limit / 100.0)}]
  puts [format "vt swap: %d cells, %d SLVT, bound %d (%.1f%%)" $cells $slvt $bound $share_limit]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count $paths_per_round \
                -endpoint_path_count 1 -slack_max 0]
    set swapped 0
    set seen [dict create]
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavor]} {
          continue
        }
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $base]} {
          continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || $twin eq ""} {
          continue
        }
        if {$slvt >= $bound} {
          break
        }
        $inst swapMaster $twin
        incr slvt
        incr swapped
      }
    }
    uplevel #0 $refresh
    puts [format "vt swap round %d: %d failing paths read, %d cells swapped, SLVT %d (%.1f%%), WNS %.1f ps, TNS %.0f ps" \
            $round [llength $ends] $swapped $slvt [expr {100.0 * $slvt / $cells}] \
            [worst_slack -max] [total_negative_slack -max]]
    if {$swapped == 0 || [llength $ends] == 0 || $slvt >= $bound} {
      break
    }
  }
}
