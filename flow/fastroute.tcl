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

# The clock routes on M6 and M7
# Run r21's flip-flop skew came from global route's detour of the intake
# queue's gated branches around channel AB (probe p26). Routed on M6 and M7,
# the same tree showed 12 ps less flip-flop skew at global route (probe p26)
# and ended without overflow (probe p29: 369 congested gcells at the fifth
# pass against 301). The tree is still built against M5's RC (the technology
# set-up's set_wire_rc -clock), and the flow's MIN_CLK_ROUTING_LAYER stays
# M5, since a change in flow/config.mk rebuilds every stage; the clock's
# wires run from M6 here.
set clock_bottom_layer M6
set_routing_layers -clock $clock_bottom_layer-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
