# ============================================================================
# grt_pre.tcl : routing layer capacity before global routing
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]

# The platform takes a quarter off every layer's capacity. In run R2 the
# first detailed routing pass left 67% of its 58,850 violations on M2 and
# 22% on M3, while global routing had filled M4 to M7 to 26% at most. Less
# capacity on M2 and M3 moves the global router's wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
