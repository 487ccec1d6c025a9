# delay cells on the scan inputs that miss hold
# A scan hop from an ungated flop to a flop behind a clock gate is launched up to 100 ps before
# its capture clock at FF, and the hold repair then stalls on such scan inputs: it adds buffers at
# about 30 steps a minute with the worst and the total slack unchanged until its buffer bound
# ends it (runs/full_pass.rst, and the ECO stage on the first routed block). A scan input is read
# only in shift, at 200 MHz, so a delay cell right at the pin costs no functional path. Each
# scan input with hold slack below margin at the fast corner gets one in each round, until none
# is left or the round bound is reached; the hold repair that follows has only functional
# endpoints left. margin is the hold repair's own: scan inputs between zero and it took the
# repair one buffer an iteration, about 5,000 in 20 minutes on one tree (runs/vt_swap.rst).
# refresh gives the timer its parasitics again after each round.
proc scan_hold_delay_cells {corner margin rounds cell refresh} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      if {[string match */SI [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name scan_hold_[incr inserted] -net_name scan_hold_net_$inserted
    }
    uplevel #0 $refresh
    puts [format "scan hold round %d: %d scan inputs got a %s, hold WNS %.1f ps at %s" \
            $round [llength $pins] $cell [worst_slack -min -corner $corner] $corner]
    if {![llength $pins]} {
      break
    }
  }
  return $inserted
}

# delay cells on the macro inputs that miss hold
# The register files and grant maps ask 50 ps of hold on their inputs at every corner, and their
# pins stand on one edge, so a driver often feeds them over a short wire. Hold repair after the
# tree of the back end of commit d3588e8 stalled on such inputs (a bank's read address at -17.1
# ps at FF) and ran on toward its buffer bound. Each macro input with hold slack below margin at
# the hold corner gets a delay cell right at its pin in each round, but only where its setup
# slack at the setup corner is at least setup_guard ps, so that the cell costs no setup path;
# the pins passed over are listed with both slacks.
proc macro_hold_delay_cells {corner margin setup_corner setup_guard rounds cell refresh} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # The path ends of one search are freed by the next, so the macro inputs and their hold
    # slacks are taken first and their setup slacks read after.
    set failing {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      lappend failing [list $pin [sta::time_sta_ui [$path_end slack]]]
    }
    set pins {}
    set passed_over 0
    foreach entry $failing {
      lassign $entry pin hold_slack
      set setup_end [lindex [find_timing_paths -to $pin -path_delay max -corner $setup_corner] 0]
      if {$setup_end eq ""} {
        set setup_slack inf
      } else {
        set setup_slack [sta::time_sta_ui [$setup_end slack]]
      }
      if {$setup_slack < $setup_guard} {
        incr passed_over
        puts [format "macro hold: %s passed over, hold %.1f ps at %s, setup %.1f ps at %s" \
                [get_full_name $pin] $hold_slack $corner $setup_slack $setup_corner]
        continue
      }
      lappend pins $pin
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name macro_hold_[incr inserted] -net_name macro_hold_net_$inserted
    }
    uplevel #0 $refresh
    puts [format "macro hold round %d: %d macro inputs got a %s, %d passed over, hold WNS %.1f ps at %s" \
            $round [llength $pins] $cell $passed_over [worst_slack -min -corner $corner] $corner]
    if {![llength $pins]} {
      break
    }
  }
  return $inserted
}
