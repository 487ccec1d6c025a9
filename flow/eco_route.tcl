# Detailed route of the ECO on the routed database
# flow/eco.tcl ends after the incremental global route, with the wires of every net that it
# touched removed and new guides for them in 7_1_eco_grt.odb. This session loads that without the
# extracted parasitics, so the detailed router has the memory to itself (the full route of this
# block peaked at 28.9 GB), routes the open nets with the flow's own settings, fills, and writes
# the variant's 6_1_fill.odb and .sdc for the flow's final report and GDS steps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_eco_grt.odb 7_1_eco_grt.sdc
set block [ord::get_db_block]

# nets whose pins an earlier attempt found without an access point (DRT-1231, which stops the
# router): their wires are removed as well, so that the router routes them again to the pins'
# new access points (flow/flow.mk collects the pins from the failed attempt's log)
set no_access [file join $::env(REPORTS_DIR) 7_eco_no_access.txt]
if {[file exists $no_access]} {
  set stream [open $no_access]
  set pins [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach pin $pins {
    # the router's message escapes the brackets of bus bits, as the database may name them
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 176 "eco route: no connected pin $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco route: wires of [llength $pins] nets without pin access removed"
}

# every signal net without wires needs the guides of the ECO's global route; the router would
# otherwise leave it open
set open_nets 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open_nets
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco route: $open_nets nets to route, [llength $unguided] of them without guides"
if {[llength $unguided] > 0} {
  utl::error FLW 174 "eco route: nets without guides, such as [lrange $unguided 0 4]"
}

# the flow's own detailed route settings
set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 170 "the eco left nets unrouted"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

