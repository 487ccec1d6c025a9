# scan flops
# OpenROAD's scan_replace crashes on this kit, so each flop is swapped for its scan twin in
# odb. The twin takes the flop's name and connections, with the scan enable on SE. The scan
# inputs stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> edge flavour]} {
    continue
  }
  set name [$inst getName]
  set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$flavour]
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

# clock gate test enables
# A gate whose test enable is open or tied gets the scan enable, so that shift clocks every flop.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$net eq "NULL" || $tied} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
  }
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  utl::error FLW 100 "$remaining flops have no scan twin"
}
utl::info FLW 101 "scan: $swapped flops swapped, $gates clock gate test enables tied to scan_en"
