# Nets named as an instance or as a port
# Verilog keeps one name space for the nets and the instances of a module, so a net that carries
# an instance's name makes the written netlist unreadable: Yosys stops on it ("Cannot add cell
# ... because a signal with the same name was already created") and Verilator too. The designed
# tree named every net after the cell that drives it (flow/clock_tree.tcl, fixed since), which
# stopped sign-off's equivalence check and the scan shift simulation on final-6. A net that
# carries the name of a port that it is not connected to is joined to that port by the netlist's
# readers: sign-off's structure check read two drivers on final-6's scan_out[10], and chain 10
# stopped shifting. Each such net takes the suffix _net; names carry no geometry, so the layout
# stays as it is.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    # a net named as an instance, or as a port that it is not connected to: the scan reorder
    # gives a chain's port a new net and leaves the old one, which also feeds logic, with the
    # port's name (final-6's scan_out[10]), and a netlist reader joins that net to the port
    set port [$block findBTerm $name]
    set port_elsewhere [expr {$port ne "NULL" && [$port getNet] ne $net}]
    if {[$block findInst $name] eq "NULL" && !$port_elsewhere} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "net names: $renamed nets named as an instance or as a port they are not on renamed"
  return $renamed
}
