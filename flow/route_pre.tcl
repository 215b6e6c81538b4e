# ROUTING LAYERS
# Signals stay on M2 to M7, and clocks start on M4 above the local wiring.
set_routing_layers -signal M2-M7 -clock M4-M7

# CAPACITY
# M2 carries the cells' pins and is kept a little freer than the upper layers.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3-M7 0.25
