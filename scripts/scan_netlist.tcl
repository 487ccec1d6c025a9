read_db $::env(SCAN_DATABASE)

# physical cells
# Taps, fillers and decaps have no signal pin and no simulation model, so they are left out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(SCAN_NETLIST)
