# delay cells on the scan inputs that miss hold
# A scan hop from an ungated flop to a flop behind a clock gate is launched up to 100 ps before
# its capture clock at FF, and the hold repair then stalls on such scan inputs: it adds buffers at
# about 30 steps a minute with the worst and the total slack unchanged until its buffer bound
# ends it (runs/full_pass.rst, and the ECO stage on the first routed block). A scan input is read
# only in shift, at 200 MHz, so a delay cell right at the pin costs no functional path. Each
# scan input with negative hold slack at the fast corner gets one in each round, until none is
# left or the round bound is reached; the hold repair that follows has only functional
# endpoints left. refresh gives the timer its parasitics again after each round.
proc scan_hold_delay_cells {corner rounds cell refresh} {
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0] {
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
