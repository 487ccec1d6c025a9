# Clock tree probe: the tree stage of the flow up to its first timing report, without the SLVT
# swap, the delay cells or any repair. It builds the tree on the placed database with the tree
# hook (flow/cts.tcl) and CTS_ARGS as the environment gives them, hangs the macros and reads the
# SDC again (flow/post_cts.tcl up to "before repair"), and writes 4_probe_<CTS_PROBE_NAME>.odb,
# which scripts/clock_tree_report.tcl then reads one corner at a time.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PRE_CTS_TCL)
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
set ::env(CTS_PROBE_ONLY) 1
source $::env(POST_CTS_TCL)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_probe_$::env(CTS_PROBE_NAME).odb
orfs_write_sdc $::env(RESULTS_DIR)/4_probe_$::env(CTS_PROBE_NAME).sdc
# clock pins over 60 ps of slew at the worst corner loaded (SS), after the database is written
set before [sta::max_slew_violation_count]
set_max_transition 0.060 -clock_path [get_clocks core_clk]
puts "core clock pins over 60 ps of slew at SS: [expr {[sta::max_slew_violation_count] - $before}]"
