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
  # The tree builder moves the driver of a clock net to the middle of its sinks, and took the
  # core clock mux back to the centre of the block (run cts-probe-1), so it is fixed here.
  $mux setPlacementStatus FIRM
  if {!$::env(CLOCK_MUX_UPSIZE)} {
    continue
  }
  # The mux drives the whole tree from its root. Synthesis maps it to a weak cell of its
  # function, which took about 100 ps at SS with a 120 ps slew into the first tree buffer; the
  # strongest low-threshold cell of the same function and pins takes its place.
  set master NULL
  foreach drive {x2 x1} {
    set strong [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] ${drive}_ASAP7_75t_L]
    set master [[ord::get_db] findMaster $strong]
    if {$master ne "NULL"} {
      break
    }
  }
  if {$master eq "NULL"} {
    utl::error FLW 163 "no stronger cell for the clock mux [[$mux getMaster] getName] of $port"
  }
  puts "clock mux of $port: [[$mux getMaster] getName] to [$master getName]"
  $mux swapMaster $master
}

# clock gates in SLVT
# The core tree of the first routed block had an insertion of 596 ps at SS against 350 ps, most
# of it cell delay through nine BUFx12 stages and the weak RVT clock gates that head the gated
# branches (runs/full_pass.rst). The tree is built from SLVT buffers (CTS_ARGS), and each clock
# gate takes its SLVT twin here, of the same footprint.
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICG.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    incr gates
  }
}
puts "clock gates in SLVT: $gates"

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
