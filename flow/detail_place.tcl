# after detailed placement
# The supply check runs on every placed database. A setup repair follows where
# PLACE_REPAIR_ITERATIONS is above zero: the placed database is the first with wire estimates,
# and the long cut-through nets get their buffers and sizes here, before the clock tree. The
# test command leaves it out (0) for its run time; the full build to GDS runs it.
source flow/check_grid.tcl

if {[info exists ::env(PLACE_REPAIR_ITERATIONS)] && $::env(PLACE_REPAIR_ITERATIONS) > 0} {
  estimate_parasitics -placement
  puts [format "before placement repair: setup WNS %.1f ps, TNS %.0f ps" \
    [worst_slack -max] [total_negative_slack -max]]
  repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -skip_last_gasp
  detailed_placement
  optimize_mirroring
  utl::info FLW 170 "Placement violations after repair [check_placement -verbose]."
  estimate_parasitics -placement
  puts [format "after placement repair: setup WNS %.1f ps, TNS %.0f ps" \
    [worst_slack -max] [total_negative_slack -max]]
}
