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

proc capture_deskew {corner target rounds cell refresh} {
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
      set slowed 0
      foreach entry $figures {
        lassign $entry pin value
        if {$value - $least > $target} {
          lappend pins $pin
          incr slowed
        }
      }
      lappend report [format "fclk%d %.1f ps (%d slowed)" $group [capture_window_of $figures] $slowed]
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
