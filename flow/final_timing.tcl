# timing from the extracted parasitics
# The final report reads its SPEF once, for the first corner only. It is read here for each
# corner, so that fast-corner hold is timed on the same parasitics as slow-corner setup.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts [format "final %s: setup WNS %.1f ps TNS %.0f ps, hold WNS %.1f ps TNS %.0f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -format end -group_path_count 20 -digits 1 \
  > $::env(REPORTS_DIR)/final_setup_ends.txt
report_checks -path_delay min -corner fast -format end -group_path_count 20 -digits 1 \
  > $::env(REPORTS_DIR)/final_hold_ends.txt
