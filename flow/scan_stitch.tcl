# scan chains
# Flops are grouped by clock domain: the core domain takes twelve chains and each lane group
# one. Within a domain, flops are ordered in bands and strips by location. Falling-edge flops
# lead each chain: one behind a rising-edge flop would take that flop's new bit in the same
# scan cycle and lose its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set domain_chains {core_clk 12 fclk0 1 fclk1 1 fclk2 1 fclk3 1}
foreach {domain count} $domain_chains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  set domain [get_name [lindex $clocks 0]]
  if {[llength $clocks] != 1 || ![info exists flops($domain)]} {
    utl::error FLW 140 "[$inst getName] is clocked by [llength $clocks] clocks, or by one that has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $edge $x $y]
}

# Serpentine order: flops are cut into strips of a few rows by y, and each strip is walked
# east, then west, and so on.
proc serpentine {flops strip} {
  set order {}
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {[lindex $flop 3] / $strip}] $flop
  }
  set direction -increasing
  foreach key [lsort -integer [dict keys $strips]] {
    lappend order {*}[lsort $direction -integer -index 2 [dict get $strips $key]]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return $order
}

set strip [expr {round(2.16 * $dbu)}]
set chain 0
set chains {}
foreach {domain count} $domain_chains {
  set sorted [lsort -integer -index 3 $flops($domain)]
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    set band [lrange $sorted [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set falling [serpentine [lsearch -all -inline -index 1 $band L] $strip]
    set rising [serpentine [lsearch -all -inline -index 1 $band H] $strip]
    lappend chains [list $chain $domain [concat $falling $rising]]
    incr chain
  }
}

# The last flop of a chain drives scan_out. It must not be the first stage of a synchronizer,
# nor a flop that already drives a port, so such a tail trades places with the nearest flop
# before it that is neither.
proc free_tail {members} {
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    set inst [lindex $members $i 0]
    set net [[$inst findITerm QN] getNet]
    if {![regexp $::env(SCAN_TAIL_EXCLUDE) [$inst getName]] &&
        ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      set last [expr {[llength $members] - 1}]
      set tail [lindex $members $i]
      set members [lreplace $members $i $i [lindex $members $last]]
      return [lreplace $members $last $last $tail]
    }
  }
  utl::error FLW 141 "no flop can end the chain"
}

# Each scan input drives the first flop. Every flop's QN feeds the next flop's SI, and the
# last QN drives the scan output in place of the tie that the RTL leaves there. The tie, and
# the port buffer in front of it, then drive nothing and are removed.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain domain flops inversions first last"
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain domain members
  set members [free_tail $members]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $order "$chain $domain [lindex $member 1] [$inst getName]"
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set dead [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$dead ne "NULL" && [llength [$dead getBTerms]] == 0 && [llength [$dead getITerms]] == 1 &&
         [[lindex [$dead getITerms] 0] isOutputSignal]} {
    set driver [[lindex [$dead getITerms] 0] getInst]
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    set dead $input
  }

  set length [llength $members]
  set parity [expr {$length % 2 ? "odd" : "even"}]
  puts $report "$chain $domain $length $parity [[lindex $members 0 0] getName] [[lindex $members end 0] getName]"
  utl::info FLW 142 "scan chain $chain: $length flops in $domain, $parity inversions"
}
close $order
close $report
