source constraints/ubd.func.sdc

# scan enable
# The flow leaves the scan enable free, so the paths between the flops of a chain are timed on
# the functional clocks and get hold repair. It is timed as a core input to give its tree a
# target, while the modes hold it at a constant.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports scan_en]

# lane group clock insertion before the tree
# The capture flops take the falling edge at the end of their group's tree, which the lane inputs
# rely on. Until the tree is built this estimate of its insertion keeps placement from chasing
# lane input paths that the tree meets. The estimate is the least insertion of the first built
# trees (151.6 ps at SS, runs/backend_rehearsal.rst). It applies to the capture flops only: the
# lane inputs are timed against the forwarded clock at the pins, which has no insertion, so their
# input delays are given again less the estimate, which the launch edge carries as well. (The
# -network_latency_included option would say the same, but write_sdc drops it.)
set lane_insertion_estimate 150
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency $lane_insertion_estimate [get_clocks fclk*]
  foreach group {0 1 2 3} {
    set lane_inputs [get_ports [list lg${group}_data* lg${group}_valid* lg${group}_slot]]
    set_input_delay -clock fclk$group -max [expr {560 - $lane_insertion_estimate}] $lane_inputs
    set_input_delay -clock fclk$group -min [expr {140 - $lane_insertion_estimate}] $lane_inputs
  }
}
