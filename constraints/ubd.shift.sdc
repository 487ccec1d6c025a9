source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# Test mode selects the scan clock at every clock mux, holds the synchronized resets inactive
# and opens the clock gates. The scan enable selects the scan data pins of the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# ports, from the mean clock arrival at the registers
# The tester holds the functional inputs and ignores the functional outputs during shift. They
# take the scan port budgets, so that every path in the mode stays timed.
set outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {scan_in* lg* gc_sync reg_req reg_we reg_addr* reg_wdata* rst_core_n rst_lg*_n}]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

set tester_outputs [all_outputs]
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
