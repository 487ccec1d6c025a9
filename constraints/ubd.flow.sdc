source constraints/ubd.func.sdc

# scan enable
# The flow leaves the scan enable free, so the paths between the flops of a chain are timed on
# the functional clocks and get hold repair. It is timed as a core input to give its tree a
# target, while the modes hold it at a constant.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports scan_en]
# The bound of the Gray read pointer crossing (core clock to lane group clocks, 901 ps in the func
# SDC) would also catch the scan enable's paths to the lane groups' scan flops, which no mode
# times, since the modes hold the enable. They keep the lane group period as their target.
set_max_delay 1280 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fclk*]

# reset inputs into the lane group domains
# In shift the first stage of each lane group's reset synchronizers samples on the falling edge
# of scan_clk, and the tester's budget (2.0 ns from the mean clock arrival) leaves the path from
# the pin about 270 ps at SS: final-2 took 313 ps from rst_lg3_n and missed by 42.1 ps
# (runs/second_pass.rst). The flow times func alone, where these paths have a core period, so it
# takes that mode's bound here, with 50 ps kept for the extraction. Once the tree is built, the
# ports' input delays count from a register near the mean core clock arrival, which
# -ignore_clock_latency does not take off, so the mean arrival at SS is added to the bound.
set reset_bound 220
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set reset_bound [expr {220 + [mean_clock_arrival core_clk slow]}]
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_lg*_n}] \
  -to [get_cells {g_group*u_lane_reset_fclk.u_sync.first_stage* g_group*u_core_reset_fclk.u_sync.first_stage*}]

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
