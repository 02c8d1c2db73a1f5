# Routing layers and global-route capacity, for every session that routes

# Signals stay below TopMetal2, which carries only power. Metal2 and Metal3 are kept free for
# the pins and the cells' local wiring, which lets detailed routing finish in reasonable time.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
