# setup and hold at the slow corner on a placed database, with parasitics estimated from
# placement; writes the summary and the worst paths into the flow's report folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
set summary [open $report_dir/placed_timing.txt w]
puts $summary "design [ord::get_db_block]"
foreach corner [sta::corners] {
  set name [$corner name]
  puts $summary [format "%-5s setup wns %8.1f ps  tns %12.1f ps  hold wns %8.1f ps" $name \
    [expr {[sta::worst_slack_corner $corner max] * 1e12}] \
    [expr {[sta::total_negative_slack_corner_cmd $corner max] * 1e12}] \
    [expr {[sta::worst_slack_corner $corner min] * 1e12}]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded -digits 1 \
  > $report_dir/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 40 -corner slow -format end -digits 1 \
  > $report_dir/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format end -digits 1 \
  > $report_dir/placed_hold_ends.txt
