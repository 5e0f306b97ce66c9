# Global routing settings of the top

set_routing_layers -signal M2-M7 -clock M4-M7

# Every link between the west ports and the tiles, and the store queue's
# entries, run east to west through the control region on the horizontal
# layers, and all that reach the tiles cross the tile array on M6 or in the
# channels. So the global router gets nearly all tracks: the cells stand at
# about 30% density in the control region and under 20% in the spines,
# which leaves the detailed router room for pin access, and M6, which no pin
# uses, keeps all of its tracks.
set_global_routing_layer_adjustment M2-M5 0.05
set_global_routing_layer_adjustment M6 0

# Over the bus band M7 keeps only the fabric bus's own tracks, which the bus
# fills, so no M7 track is held back. Elsewhere M7 carries little.
set_global_routing_layer_adjustment M7 0
