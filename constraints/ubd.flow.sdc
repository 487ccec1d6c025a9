source constraints/ubd.func.sdc

# scan enable
# The flow leaves the scan enable free, so the paths between the flops of a chain are timed on
# the functional clocks and get hold repair. It is timed as a core input to give its tree a
# target, while the modes hold it at a constant.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside 0 [get_ports scan_en]
