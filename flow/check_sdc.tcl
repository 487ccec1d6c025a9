# constraint names
# The flow constraints are read once more with the messages captured. Any STA warning there,
# such as a pattern that matches no port, pin, cell or clock, stops the flow.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::redirectStringEnd]
set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
foreach warning $warnings {
  puts $warning
}
if {[llength $warnings]} {
  utl::error FLW 151 "[llength $warnings] warnings while reading $::env(SDC_FILE)"
}

source flow/check_constraints.tcl
