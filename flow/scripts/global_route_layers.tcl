# Layer adjustments for global routing

# Metal2 carries the cell pins, so it is kept clearer than the upper layers.
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if { $level > $low + 1 && $level <= $high } {
    set_global_routing_layer_adjustment [$layer getName] 0.15
  }
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
