source $::env(SCRIPTS_DIR)/load.tcl
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
set ::env(RESULTS_DIR) [file dirname $design]
load_design [file tail $design] [file rootname [file tail $design]].sdc
set limit 60.0

# parasitics
# A routed database is timed from its extracted SPEF, read for each corner, and a placed one
# from placement estimates with the platform's clock wire estimate, as the tree stage builds the
# trees (flow/cts.tcl).
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# window per lane group
# For every pin of a group and every capture flop that it reaches on the falling edge of its
# clock, the clock latency at the flop less the delay from the pin to the flop's D input. The
# window is the spread of that figure over the group.
set failed 0
foreach corner $::env(CORNERS) {
  foreach group {0 1 2 3} {
    set pins [get_ports [list lg${group}_data* lg${group}_valid* lg${group}_slot]]
    if {[llength $pins] != 133} {
      puts "FAIL capture_window: lane group $group has [llength $pins] pins, not 133"
      set failed 1
      continue
    }
    set values {}
    set latencies {}
    set delays {}
    set reached {}
    foreach end [find_timing_paths -from $pins -path_delay max -group_path_count 4000 \
                   -endpoint_path_count 1 -corner $corner] {
      if {[get_name [$end target_clk]] ne "fclk$group" || [[$end target_clk_edge] transition] ne "v"} {
        continue
      }
      set start [[$end path] start_path]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set delay [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
      lappend latencies $latency
      lappend delays $delay
      lappend values [expr {$latency - $delay}]
      dict incr reached [get_full_name [$start pin]]
    }
    foreach pin $pins {
      if {![dict exists $reached [get_full_name $pin]]} {
        puts "FAIL capture_window: [get_full_name $pin] reaches no falling-edge flop of fclk$group"
        set failed 1
      }
    }
    if {![llength $values]} {
      continue
    }
    set window [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set verdict [expr {$window <= $limit ? "PASS" : "FAIL"}]
    if {$window > $limit} {
      set failed 1
    }
    puts [format "%s capture_window fclk%d %s: %.1f ps over %d flops (latency %.1f to %.1f ps, pin to D %.1f to %.1f ps)" \
      $verdict $group $corner $window [llength $values] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
      [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  }
}

if {$failed} {
  puts "FAIL capture_window: limit [format %.0f $limit] ps"
  exit 1
}
puts "PASS capture_window: every lane group within [format %.0f $limit] ps at [join $::env(CORNERS) { and }]"
