# Lower layers keep more room for pin access, which shortens detailed routing. Signals
# stay on M2 to M7, and the grid above M7 carries supply only. Clock nets stay on M4 to
# M7, where the tree was estimated (M5), because on M2 and M3 they drift from that
# estimate, which turned about 900 endpoints into hold violations at global route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_wire_rc -clock -layer M5
