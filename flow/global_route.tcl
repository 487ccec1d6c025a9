# routing layers and capacity
# Signals use M2 to M7 and the clock tree M4 to M7. Pin access crowds M2 and M3 under the
# dense rows, so global routing gets less of their capacity than of the layers above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
# Over the column of banks and maps, whose macros block M1 to M4, M6 is the only horizontal
# layer, so any cut of its capacity there sends the nets that cross the column round it: on
# cts-17's tree database, M6 and M7 at 0.2 gave detours of several hundred micrometres on nets
# of 36 to 83 um (setup -719.5 ps before repair), and M6 at 0 with M7 at 0.05 gave -92.1 ps and
# 6% less wire, without overflow.
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# trunk rule width
# Tree stage databases written before the trunk rule took triple width (cts-13 among them) carry
# double width on M6 and M7, which breaks M6.W.3. The rule is set to three times the minimum here,
# as the tree stage now creates it.
set tech [ord::get_db_tech]
set trunk_rule [[ord::get_db_block] findNonDefaultRule core_clock_trunk]
if {$trunk_rule ne "NULL"} {
  foreach layer {M6 M7} {
    set tech_layer [$tech findLayer $layer]
    set layer_rule [$trunk_rule getLayerRule $tech_layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setWidth [expr {3 * [$tech_layer getWidth]}]
      puts "core_clock_trunk: $layer width [expr {3.0 * [$tech_layer getWidth] / [$tech getDbUnitsPerMicron]}] um"
    }
  }
}
