# Repair on the global route's parasitics (POST_GLOBAL_ROUTE_TCL)
#
# The routed block of the designed tree (final-5) read setup -296.2 ps at SS extracted, its worst
# path through drivers that placement and the tree stage had sized on Steiner estimates (a BUFx2
# into 43.8 fF with 288.6 ps of slew, 203 ps of wire), and 391 pins over the slew limit on
# final-4. The ECO on the routed database that was to mend them routed its changed nets with
# detours of several hundred micrometres (eco-4, eco-5: -1489 and -1450 ps), so the repair moves
# here, ahead of detailed routing: the global route's wires are timed as the extraction reads
# them within about 30 ps (final-4: -228.8 against -238.1 ps; final-5: -268.0 against -296.2 ps,
# runs/sixth_pass.rst), and every net that the repair changes is routed afresh by the one
# detailed route that follows. The stock repair at this stage is left off (SKIP_INCREMENTAL_REPAIR)
# for its unbounded setup repair; this one is bounded step by step:
#   0. a buffer on each scan port that meets a flop,
#   1. slew and capacitance on the global route's wires (GRT_SLEW_MARGIN),
#   2. SLVT twins on the failing paths up to GRT_VT_SWAP_SHARE (flow/vt_swap.tcl),
#   3. setup repair, GRT_REPAIR_ITERATIONS endpoints, to GRT_SETUP_MARGIN above zero,
#   4. hold repair with the delay cells, under its buffer bound, the reset inputs included,
#   5. slew and capacitance again after the hold cells,
# each followed by legalization and the incremental global route of the nets that it moved, as
# the stock stage does. GRT_REPAIR = 0 skips it all.
if {!$::env(GRT_REPAIR)} {
  puts "grt repair: skipped (GRT_REPAIR = 0)"
  return
}

proc grt_timing_summary {label} {
  foreach corner {slow fast} {
    puts [format "grt repair %s %s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" \
      $label $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts "grt repair $label: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

proc grt_refresh {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc grt_legalize {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$label.rpt
  grt_refresh
}

# The port budgets stay as the tree stage set them (4_cts.sdc, from the register nearest the mean
# core clock arrival on placement estimates): the SDC is not read again here, since OpenSTA cannot
# replace an input delay that has a reference pin, and the ECO on the routed database sets them
# from the routed tree (flow/eco.tcl).
grt_timing_summary "before"

# 0. scan ports
# Scan stitching after global placement and the reorder after the tree join scan_in and
# scan_out straight to flops, after the port buffers were placed: sign-off's port buffer check
# read scan_in[12] and scan_out[12] so on final-6, which only the ECO stage had buffered. Each
# such port gets a buffer beside its pin here, ahead of the design repair, which sizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
  puts "grt repair: buffer on scan port $name at ($x, $y)"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name grt_port_buffer_$port_buffers
  incr port_buffers
}
puts "grt repair: $port_buffers scan ports buffered"

# no fanout bound
# A bound of 56 loads here, set for three nets of fanout 57 to 107 whose far pins went over the
# slew limit in full-4, split the nets above it on grt-18's wires and took setup from -92.1 to
# -430.9 ps at SS (TNS -17.5 to -406.5 ns) and the slew violations from 131 to 8,553, most of
# them on scan enable pins (grt-probe-1). The design repair now works on slew
# and capacitance alone, with the margin below. Sign-off has no fanout bound.

# 1. slew and capacitance
# The test mode is a constant in func, and the resizer leaves a constant net alone; it is lifted
# for the design repair, as in the tree stage (flow/post_cts.tcl).
set saved_slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : ""}]
set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
grt_legalize design
grt_timing_summary "after design repair"

# 2. SLVT twins on the failing paths; a swap keeps the footprint, the pins and the routes, and the
# timer gets the parasitics again after each round
# A swap made outside the resizer leaves its nets marked in the parasitics estimator, which the
# global route's estimate does not clear: the setup repair after it stopped at once with EST-0104
# (inconsistent parasitics state) in the first run of this stage. The placement estimate clears
# the marks, and the global route's is made again after it (grt_refresh).
source flow/vt_swap.tcl
vt_swap_failing_paths $::env(GRT_VT_SWAP_SHARE) $::env(VT_SWAP_ROUNDS) $::env(VT_SWAP_PATHS) grt_refresh
grt_timing_summary "after the SLVT swap"

# 3. setup; the threshold-voltage moves are left to the swap above, which keeps the share under
# its bound
if {$::env(GRT_REPAIR_ITERATIONS) > 0} {
  set saved_setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
  repair_timing_helper -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS) -skip_last_gasp \
    -skip_vt_swap -skip_crit_vt_swap
  if {$saved_setup_margin eq ""} {
    unset ::env(SETUP_SLACK_MARGIN)
  } else {
    set ::env(SETUP_SLACK_MARGIN) $saved_setup_margin
  }
  grt_legalize setup
  grt_timing_summary "after setup repair"
}

# reset inputs into the core domain, hold as the shift mode times it
# In shift the tester holds each reset with no hold budget beyond the mean scan clock arrival,
# and the first stage of each core-domain reset synchronizer samples on the rising edge. full-4
# read hold -21.7 ps at FF from rst_lg1_n to group 1's core-side first stage in that mode alone,
# since func has no hold check on the resets. The hold repair takes that check here. The lane
# group first stages sample on the falling edge in shift and keep func's exception.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_lg*_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_lg*_n}] \
  -to [get_cells {g_group*u_lane_reset_fclk.u_sync.first_stage* g_group*u_core_reset_fclk.u_sync.first_stage*}]

# 4. hold, with the delay cells free for it alone
set hold_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
set hold_args {}
if {[info exists ::env(HOLD_REPAIR_BUFFER_PERCENT)] && $::env(HOLD_REPAIR_BUFFER_PERCENT) ne ""} {
  lappend hold_args -max_buffer_percent $::env(HOLD_REPAIR_BUFFER_PERCENT)
}
if {[catch {repair_timing_helper -hold {*}$hold_args} message]} {
  utl::warn FLW 177 "grt hold repair stopped at its buffer bound: $message"
}
set_dont_use $hold_cells

# 5. slew and capacitance after the hold cells
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
if {$saved_slew_margin eq ""} {
  unset ::env(SLEW_MARGIN)
} else {
  set ::env(SLEW_MARGIN) $saved_slew_margin
}
grt_legalize hold
check_placement -verbose
grt_timing_summary "after repair"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/grt_repair_electrical.txt
# no net named as an instance (flow/net_names.tcl)
source flow/net_names.tcl
rename_nets_named_as_instances

# the guide file again, with the repaired nets (the stage wrote it before this hook)
write_guides $::env(RESULTS_DIR)/route.guide
