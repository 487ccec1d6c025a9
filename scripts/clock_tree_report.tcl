source $::env(SCRIPTS_DIR)/load.tcl
set design [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/4_cts.odb"}]
set ::env(RESULTS_DIR) [file dirname $design]
load_design [file tail $design] [file rootname [file tail $design]].sdc
set insertion_limit 350.0
set skew_limit 80.0

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  # Without an extraction the clock wires take the platform's estimate, as the tree stage
  # builds them (flow/cts.tcl).
  estimate_parasitics -placement
}

# core clock latency at the sinks
# The late arrival of the rising edge at every sink of the core_clk tree: the clock pin of every
# flop and the 18 clock pins of the SRAM macros (a read and a write clock on each of the eight
# banks, one clock on each of the two grant maps). Insertion is the largest, and skew the spread
# between the largest and the smallest. The share of the port's driver and the wire to the clock
# mux is printed beside it.
set flop_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
if {[llength $flop_pins] < 1000} {
  puts "FAIL clock_tree_report: only [llength $flop_pins] flops on core_clk"
  exit 1
}
set macro_pins {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {$master eq "fakeregfile_128x64"} {
    lappend macro_pins [get_pins [get_full_name $cell]/rclk] [get_pins [get_full_name $cell]/wclk]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend macro_pins [get_pins [get_full_name $cell]/clk]
  }
}
if {[llength $macro_pins] != 18} {
  puts "FAIL clock_tree_report: [llength $macro_pins] macro clock pins found, not 18"
  exit 1
}
set sink_pins [concat $flop_pins $macro_pins]

# One corner is loaded in each session, so the worst arrival is that corner's.
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL clock_tree_report: load one corner, not $::env(CORNERS)"
  exit 1
}
set failed 0
report_worst_slack -max
foreach corner $::env(CORNERS) {
  set mux_input [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
  set source [sta::vertex_worst_arrival_path_rf [lindex [$mux_input vertices] 0] rise max]
  set latencies {}
  set latency_of [dict create]
  foreach pin $sink_pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![string match "* core_clk *" [$path tag]]} {
      puts "FAIL clock_tree_report: [get_full_name $pin] has no core_clk arrival"
      exit 1
    }
    lappend latencies [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
    dict set latency_of [get_full_name $pin] [expr {[$path arrival] * 1e12}]
  }

  # output registers against the synchronizers
  # The slot latency is counted at the synchronizers that bring each lane group's write pointer
  # into the core, and a beat leaves from the registers in front of the client pins, so the
  # clock of those registers late of the synchronizers' adds to the latency (80 ps allowed).
  set output_latencies {}
  foreach cell [get_fanin -to [get_ports cl_*] -startpoints_only -flat -only_cells] {
    set name [get_full_name $cell]/CLK
    if {[dict exists $latency_of $name]} {
      lappend output_latencies [dict get $latency_of $name]
    }
  }
  set sync_latencies {}
  dict for {name latency} $latency_of {
    if {[string match {g_group*u_read.u_*_sync.*} $name]} {
      lappend sync_latencies $latency
    }
  }
  if {[llength $output_latencies] < 100 || [llength $sync_latencies] < 12} {
    puts "FAIL clock_tree_report: [llength $output_latencies] output registers and [llength $sync_latencies] synchronizer flops found"
    exit 1
  }
  set mean_output [expr {[tcl::mathop::+ {*}$output_latencies] / [llength $output_latencies]}]
  set mean_sync [expr {[tcl::mathop::+ {*}$sync_latencies] / [llength $sync_latencies]}]
  set output_offset [expr {[tcl::mathfunc::max {*}$output_latencies] - [tcl::mathfunc::min {*}$sync_latencies]}]
  set offset_verdict PASS
  if {$output_offset > $skew_limit} {
    set offset_verdict FAIL
    set failed 1
  }
  puts [format "%s clock_tree_report output offset %s: the %d output registers' clock is %.1f ps late of the %d synchronizer flops' at worst (limit %.0f), %.1f ps on their means" \
    $offset_verdict $corner [llength $output_latencies] $output_offset [llength $sync_latencies] $skew_limit [expr {$mean_output - $mean_sync}]]
  set latencies [lsort -real -index 0 $latencies]
  foreach entry [concat [lrange $latencies 0 2] [lrange $latencies end-2 end]] {
    puts [format "  %s %.1f ps" [lindex $entry 1] [lindex $entry 0]]
  }
  set latencies [lmap entry $latencies {lindex $entry 0}]
  set insertion [tcl::mathfunc::max {*}$latencies]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
  set verdict PASS
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  puts [format "%s clock_tree_report core_clk %s: insertion %.1f ps (limit %.0f, %.1f ps of it before the clock mux), skew %.1f ps (limit %.0f) over %d flops and %d macro clock pins" \
    $verdict $corner $insertion $insertion_limit [expr {[$source arrival] * 1e12}] $skew $skew_limit [llength $flop_pins] [llength $macro_pins]]
  set macro_latencies [lsort -real [lmap pin $macro_pins {dict get $latency_of [get_full_name $pin]}]]
  puts [format "  macro clock pins: %.1f to %.1f ps" [lindex $macro_latencies 0] [lindex $macro_latencies end]]
}
report_clock_skew -setup

if {$failed} {
  exit 1
}
