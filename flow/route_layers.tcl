# ============================================================================
# route_layers.tcl : layers and capacity for global routing
# ============================================================================
# Signals stay on Metal2 to Metal5, and the supplies reach TopMetal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowded Metal2 and Metal3 slow detailed routing, but north-south wires
# out of band M cross the strips only in the channels between the banks, on
# Metal2 and Metal4. At 0.65 and 0.5 on Metal2 and Metal3 global routing
# overflowed there, so the two lower layers keep most of their tracks.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(L2P_ROOT)/flow/macro_antennas.tcl
