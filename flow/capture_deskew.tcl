# delay cells on the fastest lane group inputs
# The capture window of a lane group is the spread, over the falling-edge capture flops of its
# 133 pins, of the fclk latency at the flop less the delay from the pin to the flop's D input
# (scripts/capture_window.tcl measures it the same way). On the first routed block it missed 60 ps
# at SS in three groups (fclk1 88.6 ps), set by the pin-to-D delays (49.7 to 126.8 ps in fclk1)
# and not by the trees, whose latency spread was about 12 ps (runs/full_pass.rst). Each round
# puts a delay cell at the D input of every capture flop whose figure lies more than target ps
# above the group's least one, so that the fast inputs are slowed toward the slow ones. The
# figure is taken at the setup corner, where the window is widest; a capture flop samples at
# the falling edge, with about 100 ps of setup slack at SS and over 600 ps of hold slack
# (doc/plan.rst, Capture and elastic buffer), so only the flops whose inputs are the fastest
# take a cell. refresh gives the timer its parasitics again after each round.
proc capture_figures {corner group} {
  set pins [get_ports [list lg${group}_data* lg${group}_valid* lg${group}_slot]]
  set figures {}
  foreach end [find_timing_paths -from $pins -path_delay max -group_path_count 4000 \
                 -endpoint_path_count 1 -corner $corner] {
    if {[get_name [$end target_clk]] ne "fclk$group" || [[$end target_clk_edge] transition] ne "v"} {
      continue
    }
    set start [[$end path] start_path]
    set latency [expr {[$end target_clk_delay] * 1e12}]
    set delay [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
    lappend figures [list [get_full_name [$end pin]] [expr {$latency - $delay}]]
  }
  return $figures
}

proc capture_window_of {figures} {
  set values [lmap entry $figures {lindex $entry 1}]
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# A flop takes one cell at most, and only where its setup slack at the setup corner is at least
# setup_guard ps: on the routed block of final-2, built without these bounds, one lane input had
# taken three HB1xp67 cells in three rounds, as the group's least figure moved down, which the
# extraction read at 65 to 79 ps each, and its capture missed setup by 56.2 ps at SS with a
# pin-to-D delay of 277.7 ps (runs/second_pass.rst). The guard did not bind on the placement
# estimates of the tree stage, where every candidate had over 120 ps.
proc capture_deskew {corner target rounds cell refresh {setup_guard 0}} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    set report {}
    foreach group {0 1 2 3} {
      set figures [capture_figures $corner $group]
      if {![llength $figures]} {
        utl::error FLW 180 "lane group $group reaches no falling-edge capture flop"
      }
      set least [tcl::mathfunc::min {*}[lmap entry $figures {lindex $entry 1}]]
      set candidates {}
      foreach entry $figures {
        lassign $entry pin value
        if {$value - $least > $target} {
          lappend candidates $pin
        }
      }
      # the path ends of one search are freed by the next, so setup is read after
      set slowed 0
      set guarded 0
      foreach pin $candidates {
        # one cell for each flop: chained cells drift apart after routing, where the estimates
        # read them as equal
        set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match capture_deskew_* [[$driver getInst] getName]]} {
          incr guarded
          continue
        }
        set setup_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner] 0]
        if {$setup_end ne "" && [sta::time_sta_ui [$setup_end slack]] < $setup_guard} {
          incr guarded
          continue
        }
        lappend pins $pin
        incr slowed
      }
      lappend report [format "fclk%d %.1f ps (%d slowed, %d kept for setup or a cell already)" $group \
                        [capture_window_of $figures] $slowed $guarded]
    }
    puts "capture deskew round $round at $corner, before: [join $report {, }]"
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins [list [get_pins $pin]] \
        -buffer_name capture_deskew_[incr inserted] -net_name capture_deskew_net_$inserted
    }
    uplevel #0 $refresh
  }
  foreach check_corner [lsort -unique [list $corner {*}$::env(CORNERS)]] {
    set report {}
    foreach group {0 1 2 3} {
      lappend report [format "fclk%d %.1f ps" $group [capture_window_of [capture_figures $check_corner $group]]]
    }
    puts "capture deskew after $inserted delay cells, at $check_corner: [join $report {, }]"
  }
  return $inserted
}
