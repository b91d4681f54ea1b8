# ============================================================================
# fastroute.tcl
# Global routing capacity and layers
# ============================================================================

# The global router holds back a share of each layer's tracks for what it
# does not model. On M2 to M4 that is the access to cell and macro pins and
# the detours around them, and the platform's 25% stands. M5 to M7 carry no
# cell pin, and over the lane buffers, which take M1 to M4, M6 is the only
# horizontal layer: there the router held back tracks that detailed routing
# then used without a marker (R9, every edge over capacity had free
# tracks). Those layers keep 15%.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
