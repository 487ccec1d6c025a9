source flow/scan_stitch.tcl
source flow/check_constraints.tcl
