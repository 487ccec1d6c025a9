# scan flops
# OpenROAD's scan_replace crashes on this kit, so each flop is swapped for its scan twin in
# odb. The twin takes the flop's name and connections, with the scan enable on SE. The scan
# inputs stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

# exceptions that name flops
# Deleting a flop takes it out of every exception that names it, and an exception left with
# nothing at one end stays in force there unbounded: the synchronizer bound of the SDC became
# 'set_max_delay -ignore_clock_latency 941' on every path of the first full pass. Each
# exception that names cells (the SDC's, at this point) is taken off before the swap, and the
# SDC is read again after it, on the twins.
set named_cells [get_cells -quiet {g_group*u_read.u_*_sync.first_stage*}]
if {![llength $named_cells]} {
  utl::error FLW 103 "scan: no synchronizer first stage found for the SDC's bound"
}
unset_path_exceptions -to $named_cells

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

# clock gates that are always on
# Synthesis can leave an inferred gate whose enable has become a tie to 1. OpenSTA passes no
# clock edge through such a gate, so its flops would go untimed; the gate is taken out and its
# flops hang on the gate's clock.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_net [[$inst findITerm ENA] getNet]
  if {$enable_net eq "NULL"} {
    continue
  }
  set tied_high 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      set tied_high 1
    }
  }
  if {!$tied_high} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated_net
  set loads 0
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$enable_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $enable_net
  }
  incr bypassed
}
utl::info FLW 102 "scan: $bypassed clock gates with an enable tied high taken out"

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

# the SDC again, on the twins
read_sdc $::env(SCAN_SDC)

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
