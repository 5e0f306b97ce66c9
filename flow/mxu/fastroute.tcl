# Global routing settings of the top

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M6 0.25

# Over the bus band M7 keeps only the fabric bus's own tracks, which the bus
# fills, so no M7 track is held back. Elsewhere M7 carries little.
set_global_routing_layer_adjustment M7 0
