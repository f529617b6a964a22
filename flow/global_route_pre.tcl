# Lower layers keep more room for pin access, which shortens detailed routing. Signals
# stay on M2 to M7, and the grid above M7 carries supply only.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
set_wire_rc -clock -layer M5
