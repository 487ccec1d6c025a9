source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane group clocks
foreach group {0 1 2 3} {
  create_clock -name fclk$group -period 1280 [get_ports fclk$group]
}
set_clock_uncertainty -setup 40 [get_clocks fclk*]
set_clock_uncertainty -hold 8 [get_clocks fclk*]

# functional mode
# Test mode selects the core and lane group clocks at the clock muxes, and the scan enable
# selects the functional data pins of the scan flops.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# Loads go on the signal ports by name, since a load on the supply ports of the placed
# database, which have no timing vertex, stops OpenSTA when the SDC is read again after the tree.
set_load 4 [concat [all_inputs] [all_outputs]]

# derates
# The macros have only a typical view, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# lane groups
# Data is timed at the pins against the rising edge of its forwarded clock and is captured
# on the falling edge.
foreach group {0 1 2 3} {
  set lane_inputs [get_ports [list lg${group}_data* lg${group}_valid* lg${group}_slot]]
  set_input_delay -clock fclk$group -max 560 $lane_inputs
  set_input_delay -clock fclk$group -min 140 $lane_inputs
}

# core ports, from the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 480 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max 480 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# grant-cycle sync
set_input_delay {*}$outside -max 400 [get_ports gc_sync]
set_input_delay {*}$outside -min 0 [get_ports gc_sync]

# client stream
set client_outputs [get_ports {cl_data* cl_tag* cl_valid cl_lanes*}]
set_output_delay {*}$outside -max 420 $client_outputs
set_output_delay {*}$outside -min 0 $client_outputs

# scan ports
# Scan data is static in this mode. A small budget keeps the paths to the first and from
# the last flop of each chain timed.
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# resets
# Each reset is asynchronous and enters its domains through a two-flop synchronizer. The
# input delay only gives the ports a clock, and the bound below replaces it: one core period
# to the first stage, with no hold check.
set resets [get_ports {rst_core_n rst_lg*_n}]
set_input_delay {*}$outside 0 $resets
set_max_delay 941 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# lane group to core crossings
# An entry and the Gray pointer step that announces it are written on the same falling edge,
# and the core reads the entry only in the cycle after the step has left its two-flop
# synchronizer, so paths from the capture entries are bounded to two core periods. The pointer
# and the overflow toggle enter the synchronizers and are bounded to one core period. Neither
# has a hold check.
foreach group {0 1 2 3} {
  set_max_delay 1882 -ignore_clock_latency -from [get_clocks fclk$group] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks fclk$group] -to [get_clocks core_clk]
}
# the synchronizer first stages of the read sides
# The bound is taken from the lane group clocks alone. A scan chain may begin on a first stage
# (chain 8 on group 1's overflow synchronizer), and a bound on the cells alone also caught that
# chain's scan input at the scan data pin, with no clock latency, in place of its core clock check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks fclk*] \
  -to [get_cells {g_group*u_read.u_*_sync.first_stage*}]

# core to lane group crossings
# The Gray read pointer enters each lane group's two-flop synchronizer. Its two bits can step in
# consecutive core cycles, and the write side counts steps from the synchronized value, so the
# two bits' delays must differ by less than one core period: each is bounded to the core period
# less the lane group clock's setup uncertainty, which a bound does not take off by itself
# (941 - 40 ps). The path has no hold check.
foreach group {0 1 2 3} {
  set_max_delay 901 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$group]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$group]
}
