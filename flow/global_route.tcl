# routing layers and capacity
# Signals use M2 to M7 and the clock tree M4 to M7. Pin access crowds M2 and M3 under the
# dense rows, so global routing gets less of their capacity than of the layers above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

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
