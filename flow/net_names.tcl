# Nets named as an instance
# Verilog keeps one name space for the nets and the instances of a module, so a net that carries
# an instance's name makes the written netlist unreadable: Yosys stops on it ("Cannot add cell
# ... because a signal with the same name was already created") and Verilator too. The designed
# tree named each clock gate copy's output net after the copy (flow/clock_tree.tcl, fixed since),
# which stopped sign-off's equivalence check and the scan shift simulation on final-6. Each such
# net takes the suffix _net; names carry no geometry, so the layout stays as it is.
proc rename_nets_named_as_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "net names: $renamed nets named as an instance renamed"
  return $renamed
}
