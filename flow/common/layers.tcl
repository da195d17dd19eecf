# Signal and clock routing layers, for the tree stage and the router.
# Clock nets are priced and routed on the layers that they will use.
if {[info exists ::env(MIN_CLK_ROUTING_LAYER)]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
