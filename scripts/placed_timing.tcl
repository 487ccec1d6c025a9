# setup and hold on a placed database, with parasitics estimated from
# placement; writes the summary and the worst paths into the flow's report folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement

set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir
file delete -force $report_dir/placed_timing.txt
report_worst_slack -max -digits 1 >> $report_dir/placed_timing.txt
report_worst_slack -min -digits 1 >> $report_dir/placed_timing.txt
report_tns -digits 1 >> $report_dir/placed_timing.txt

report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded -digits 1 \
  > $report_dir/placed_setup_paths.txt
report_checks -path_delay max -group_path_count 40 -corner slow -format end -digits 1 \
  > $report_dir/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -corner fast -format end -digits 1 \
  > $report_dir/placed_hold_ends.txt
