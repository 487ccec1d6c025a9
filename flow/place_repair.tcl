# setup repair on the placed netlist
# The placed database is the first with wire estimates, so the setup misses that placement leaves
# are repaired here, before the clock tree, and the cells that repair moved are legalized again.
# The steps are bounded, and the last greedy sizing pass is left out, so that the test command's
# run time stays fixed. The tree and the router repair again.
estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 600 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

source flow/check_grid.tcl
