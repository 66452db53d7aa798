# Global route layers and capacity

# Keep a quarter of each gcell's tracks on M2 to M4 for pin access, as the
# platform does. M5 to M7 hold no pins but the macros' and the block's, and
# above the macros they are the only layers, so all their tracks are given to
# the router. With a sixth of them kept back, the wires between channel AB and
# the east region overflowed M6 over columns A and B (1,306 left after 15
# passes); with none kept, global route ended with no overflow after 12 passes
# (run r09).
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
