# ============================================================================
# route_layers.tcl : layers and capacity for global routing
# ============================================================================
# Signals stay on Metal2 to Metal5, and the supplies reach TopMetal2.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowded Metal2 and Metal3 slow detailed routing, but north-south wires
# out of band M cross the strips only in the channels between the banks, on
# Metal2 and Metal4. At 0.65 and 0.5 on Metal2 and Metal3 global routing
# overflowed there, so the two lower layers keep most of their tracks.
# Metal4 and Metal5 carry no cell or SRAM signal pin, so their tracks are not
# reserved for pin access. At 0.15 on both, global routing of run 08 ended
# with 130 of its 262 excess tracks on Metal5.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

source $::env(L2P_ROOT)/flow/macro_antennas.tcl
