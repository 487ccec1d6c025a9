# Renames the nets named as an instance on a routed database that was built before the designed
# tree named its gate copies' nets apart (make -f flow/flow.mk do-net-names), ahead of the final
# report and GDS steps, which are made again from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source flow/net_names.tcl
rename_nets_named_as_instances
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
