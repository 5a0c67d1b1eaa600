# Global routing resources

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve more of the crowded lower layers for the detailed router. Metal2
# and Metal3 keep less in reserve than cell rows alone would need, because
# the nets that cross the drb pair detour through the macro gaps and the die
# margin, where no cell pins are.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
