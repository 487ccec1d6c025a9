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
# lane input paths that the tree meets.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 100 [get_clocks fclk*]
}
