# clock wires
# The tree is routed on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# clock muxes at their pins
# Placement pulls each clock mux toward its sinks, and the core clock mux landed in the middle of
# the block, 130 um of wire from its pin, which the port's driver alone drives. Each mux is moved
# beside its pin, so the tree starts there; the legalization after the tree settles it.
set core [$block getCoreArea]
foreach port {core_clk fclk0 fclk1 fclk2 fclk3} {
  set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} {
    utl::error FLW 162 "$port drives [llength $loads] cells, not its clock mux alone"
  }
  set mux [lindex $loads 0]
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
}

# macro clock pins
# The tree builder would give the banks and grant maps a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the core clock here and hung on the
# register tree once it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 18} {
  utl::error FLW 160 "found [llength $::macro_clock_pins] macro clock pins, not 18"
}
puts "disconnected [llength $::macro_clock_pins] macro clock pins before the tree"
