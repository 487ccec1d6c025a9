# routing layers and capacity
# Signals use M2 to M7 and the clock tree M4 to M7. Pin access crowds M2 and M3 under the
# dense rows, so global routing gets less of their capacity than of the layers above.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
