# constraint coverage
# Every endpoint must be timed and every register clocked, with no combinational loop.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 150 "check_setup found unconstrained endpoints, unclocked registers or loops"
}
