# The north return pins reach the fetch SRAMs over their tops on M5 and M6,
# between the SRAMs' own M5 straps and the M6 supply straps, and global
# routing overflowed only there with the platform's 0.25 on every layer.
# Those two layers are about 13% used overall.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
