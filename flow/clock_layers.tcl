# clock trunks, from the root to the last buffers above the leaf clusters, route
# on the level's upper pair; nets into the leaves take the signal layers
set_routing_layers -signal $routing_layers -clock $clock_layers
