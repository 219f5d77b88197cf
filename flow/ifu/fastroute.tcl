# Top run 10 left 34 overflows, most on M6 at x = 190 um in the band, with
# the platform's 0.25 on every layer. M6 and M7 are 20% and 2% used there.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
