# ECO on the routed database
# Reads the routed block (6_final.odb) with its extracted parasitics at every corner, and repairs
# what routing left: setup by SLVT swap and timing repair, slew and capacitance, hold, scan ports
# that meet logic without a buffer, and the nets of the detailed router's last violations. Cells
# that did not change are locked while the new and resized ones are legalized, and only the nets
# on new, moved or resized cells and the violating nets are routed again; a swap between the
# threshold-voltage twins of one cell keeps its footprint and pins, and its wires. This script
# ends after the incremental global route, with 7_1_eco_grt.odb and .sdc in the flow variant named
# by ECO_VARIANT; flow/eco_route.tcl routes that in a session of its own, without the timer's
# data, and writes the variant's 6_1_fill, from which the flow's own final report and GDS steps
# make its 6_final.
source $::env(SCRIPTS_DIR)/load.tcl

# clocks and exceptions of the routed block, without its port budgets
# The written SDC holds each port's input and output delay against the register that the tree
# stage found nearest the mean clock arrival on placement estimates. Routed, that register lay
# far enough from the mean for reg_req to pass hold in the flow and fail it at FF at sign-off
# (-24.4 ps, full-2). The budgets are left out here and set again from the flow SDC once the
# extracted parasitics are read, so the mean is that of the routed tree. OpenSTA cannot replace
# an input delay with a reference pin, so they must not be read at all.
set port_budgets 0
set clocks_only [open $::env(RESULTS_DIR)/6_final_clocks.sdc w]
set written [open $::env(RESULTS_DIR)/6_final.sdc]
while {[gets $written line] >= 0} {
  if {[string match "*-reference_pin*" $line]} {
    incr port_budgets
    continue
  }
  puts $clocks_only $line
}
close $written
close $clocks_only
puts "port budgets left out of the written SDC: $port_budgets"
load_design 6_final.odb 6_final_clocks.sdc
set block [ord::get_db_block]
set eco_results [file join [file dirname $::env(RESULTS_DIR)] $::env(ECO_VARIANT)]
file mkdir $eco_results

proc timing_summary {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_[string map {" " _} $label].txt
  puts "$label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# extracted parasitics, one file for every corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# port budgets from the routed tree's mean arrival
# Dropping the timing graph first, as the tree stage does, also drops the parasitics just read.
unset_clock_latency [get_clocks fclk*]
set ::clock_tree_built 1
source $::env(POST_CTS_SDC)
foreach corner $::env(CORNERS) {
  puts [format "mean core clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
timing_summary "before eco"

# cells before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# the base name of a cell, without its threshold-voltage suffix
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} $master {} base
  return $base
}

source flow/global_route.tcl
global_route -start_incremental

# connections set right by hand
# ECO_RECONNECT lists pins and the nets that they must join (pin net pin net ...). The nets of
# each such pin are routed again with those of the changed cells.
set reconnected {}
set reconnected_nets {}
foreach {pin net_name} $::env(ECO_RECONNECT) {
  lassign [split $pin /] inst_name mterm
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL" || [$inst findITerm $mterm] eq "NULL"} {
    utl::error FLW 174 "eco: cannot connect $pin to $net_name"
  }
  set iterm [$inst findITerm $mterm]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} {
    lappend reconnected_nets $old
  }
  lappend reconnected $inst
  puts "eco: $pin moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# setup: SLVT twins on the failing paths first, then the repair
source flow/vt_swap.tcl
source flow/eco_moves.tcl
# The extraction is read once. A swap keeps every net, so its parasitics stay; a net that a new
# delay cell splits loses its parasitics and is timed without wire until the extraction after
# the ECO. The passes' refresh step is therefore empty. (eco-2 read both corners' SPEF again
# after each round, eleven times, and was at 24.4 GB when the kernel stopped it.)
proc extraction_kept {} {
}
vt_swap_failing_paths $::env(ECO_VT_SWAP_SHARE) $::env(ECO_VT_SWAP_ROUNDS) $::env(VT_SWAP_PATHS) extraction_kept
if {$::env(SETUP_REPAIR_PASSES) eq ""} {
  repair_timing_helper -setup
} elseif {$::env(SETUP_REPAIR_PASSES) > 0} {
  repair_timing_helper -setup -max_passes $::env(SETUP_REPAIR_PASSES)
}

# sizing alone on the extraction
# Resizing keeps every net as routed, so the extracted parasitics still describe them, where a
# new buffer would be timed without its wire. Threshold-voltage swaps are left to the swap above,
# which keeps the SLVT share under its bound.
if {$::env(ECO_SETUP_SIZING_ITERATIONS) > 0} {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_vt_swap -skip_crit_vt_swap -skip_last_gasp -max_iterations $::env(ECO_SETUP_SIZING_ITERATIONS)
}
timing_summary "after setup repair"

# buffer chains on the failing paths (flow/eco_moves.tcl)
# The moved loads and the nets that they leave and join are routed again. Their extracted
# parasitics no longer fit them, so the timer reads those nets without part of their wire until
# the extraction after the ECO, which gives the stage's figures.
set bypass_nets {}
if {$::env(ECO_CHAIN_BYPASS_PATHS) > 0} {
  set bypass_nets [eco_chain_bypass $::env(ECO_CHAIN_BYPASS_PATHS) $::env(ECO_CHAIN_BYPASS_DISTANCE) \
                     $::env(ECO_CHAIN_BYPASS_SKIPPED) $::env(ECO_CHAIN_BYPASS_LOADS)]
  timing_summary "after chain bypass"
}

# hold, with the delay cells free for it alone
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
# the fastest lane group inputs slowed toward the slow ones, for the capture window
# (flow/capture_deskew.tcl)
source flow/capture_deskew.tcl
capture_deskew slow $::env(CAPTURE_DESKEW_TARGET) $::env(ECO_ROUNDS) HB1xp67_ASAP7_75t_R extraction_kept \
  $::env(CAPTURE_DESKEW_SETUP_GUARD)
source flow/scan_hold.tcl
scan_hold_delay_cells fast $::env(HOLD_SLACK_MARGIN) $::env(ECO_ROUNDS) HB4xp67_ASAP7_75t_R extraction_kept
macro_hold_delay_cells fast $::env(HOLD_SLACK_MARGIN) slow $::env(MACRO_HOLD_SETUP_GUARD) $::env(ECO_ROUNDS) HB1xp67_ASAP7_75t_R extraction_kept
set hold_args {}
if {[info exists ::env(HOLD_REPAIR_BUFFER_PERCENT)] && $::env(HOLD_REPAIR_BUFFER_PERCENT) ne ""} {
  lappend hold_args -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PERCENT)
}
if {[catch {repair_timing_helper -hold {*}$hold_args} message]} {
  utl::warn FLW 172 "eco hold repair stopped at its buffer bound: $message"
}
set_dont_use $hold_cells
timing_summary "after hold repair"

# slew and capacitance
# ECO_DESIGN_REPAIR picks the repair. drivers: the buffers that drive the nets that miss on the
# extraction take one of about twice their drive, which keeps every net and its parasitics
# (flow/eco_moves.tcl); final-10 missed the slew limit on one net of 32 loads (8.4 ps over at
# SS). resizer: the resizer's design repair on placement estimates, below, which inserted 6,157
# buffers on eco-4 and is no longer the default (runs/sixth_pass.rst). none: no repair.
set slew_swapped {}
if {$::env(ECO_DESIGN_REPAIR) eq "drivers"} {
  set slew_swapped [eco_upsize_slew_drivers 3 $::env(REPORTS_DIR)/eco_slew_violators.txt]
} elseif {$::env(ECO_DESIGN_REPAIR) eq "resizer"} {
  # The design repair judges loads from wire estimates only: with the extracted parasitics alone it
  # sees no wires (EST-0027) and found 65 of the 427 slew misses of the first routed block. The
  # estimates from placement replace the extracted values for it; timing after the ECO comes from
  # a new extraction. The estimate reads routed slews short, so the repair aims under the limit by
  # a margin measured here on this block: the ratio of extracted to estimated slew at the pins near
  # the limit (scripts/slew_margin.py), unless ECO_SLEW_MARGIN gives a figure.
  set slew_reports $::env(REPORTS_DIR)/eco_slew
  if {$::env(ECO_SLEW_MARGIN) eq "auto"} {
    set_max_transition 100 [current_design]
    report_check_types -max_slew -violators > $slew_reports.extracted
  }
  estimate_parasitics -placement
  if {$::env(ECO_SLEW_MARGIN) eq "auto"} {
    report_check_types -max_slew -violators > $slew_reports.estimated
    set_max_transition 320 [current_design]
    set measured [exec python3 scripts/slew_margin.py $slew_reports]
    puts $measured
    regexp {MARGIN (\d+)} $measured -> ::env(SLEW_MARGIN)
  } elseif {$::env(ECO_SLEW_MARGIN) ne ""} {
    set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
  }
  # The test mode is a constant in func, and the resizer leaves a constant net alone: the inverted
  # test mode (one INVx1 to the clock muxes and the reset logic across the block) read 1.4 ns of
  # slew at SS on the tree database of cts-8, and the worst slew miss of full-1 (1.173 ns at
  # _232993_/B) lies on it. The constant is lifted for the design repair alone.
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::env(ECO_DESIGN_REPAIR) ne "none"} {
  utl::error FLW 177 "eco: ECO_DESIGN_REPAIR is drivers, resizer or none, not $::env(ECO_DESIGN_REPAIR)"
}
timing_summary "after design repair"

# scan ports
# Scan stitching after global placement joins scan_in and scan_out straight to flops, after
# the port buffers were placed; each such port gets a buffer beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name eco_port_buffer_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers scan ports buffered"

# legalization of the new and resized cells only
set changed $reconnected
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# nets to route again
# The wires of every net on a new, resized or moved cell are removed, and so are those of the
# nets in the detailed router's violation report, so the global router gives them new guides
# and the detailed router routes them again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach net [concat $reconnected_nets $bypass_nets] {
  dict set nets [$net getName] $net
}
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set violating 0
set report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {![file exists $report]} {
  utl::error FLW 173 "eco: no detailed route report $report"
}
set stream [open $report]
foreach name [regexp -all -inline {net:[^ \t\n]+} [read $stream]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] $net
    incr violating
  }
}
close $stream
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $changed]] cells changed, $violating violating net names read, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ECO_REROUTE_ALL: the wires of every other signal net go too, and the detailed router routes the
# whole block again, the unchanged nets from the guides that the block's own global route left in
# the database. It was written for eco-4's detours (net74097 joins two buffers 43 um apart with
# 93 fF and 12.4 kOhm, 663 ps; setup -1489 ps at SS against -238 ps before the ECO), on the guess
# that the fixed wires of the unchanged nets forced them; eco-5 routed the whole block this way
# and read the same wire length and -1450.2 ps, so that guess was wrong (runs/sixth_pass.rst). The wires
# are removed after the incremental global route, so that it sees only the changed nets: with
# every wire removed before it (eco-5), it was still in its maze routing after 70 minutes, where
# eco-4's, with the changed nets alone, ended within that stage's 58 minutes.
if {$::env(ECO_REROUTE_ALL)} {
  set unchanged 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unchanged
    }
  }
  puts "eco: the wires of $unchanged unchanged nets removed as well, for a detailed route of the whole block"
}

orfs_write_db $eco_results/7_1_eco_grt.odb
orfs_write_sdc $eco_results/7_1_eco_grt.sdc
