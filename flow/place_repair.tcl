# setup repair on the placed database
# The placed database is the first with wire estimates, so this repairs the setup misses that
# placement leaves and legalizes the cells that it moved. It is not part of the test command:
# with about 15,000 failing endpoints it ran on past its step bound (run place-4).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement
repair_timing_helper -setup -max_iterations 600 -skip_last_gasp
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
