# Global routing layers and capacity

# Detailed routing of run P6 took two hours, most of it repairing spacing on
# M2 and M3 in the west band, where pin access needs those tracks. Global
# routing is therefore given less of the lower layers, so that it lifts more
# wire to M4 and M5. The placer keeps the kit's uniform setting.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.15
