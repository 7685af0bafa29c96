# ROUTING LAYERS AND CAPACITY
# Signals route on M2 to M7 and clocks on M4 to M7; M1 carries only the cells' pins. Of M2 to
# M5 a fifth is held back from the global route, of M6 and M7 a tenth. M6 is the only
# horizontal layer over the keep-out, where M2 and M4 are blocked, and with the platform's
# quarter it came out over the held capacity there and in the central band.
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
