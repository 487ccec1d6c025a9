source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

proc timing_summary {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# extracted parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
timing_summary "before eco"

# cells before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# Unchanged cells are locked during legalization, so only new and resized cells move and the
# routing of the rest stays valid.
source flow/global_route.tcl
global_route -start_incremental
if {$::env(SETUP_REPAIR_PASSES) eq ""} {
  repair_timing_helper -setup
} elseif {$::env(SETUP_REPAIR_PASSES) > 0} {
  repair_timing_helper -setup -max_passes $::env(SETUP_REPAIR_PASSES)
}
repair_timing_helper -hold

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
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

# incremental routing
# The wires of every net on a new, resized or moved cell are removed, so the global router
# gives them new guides and the detailed router routes them again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst [lsort -unique $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [lsort -unique $changed]] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 170 "the eco left nets unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/7_eco.sdc

# timing after the eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
timing_summary "after eco"
