# Sampler global routing

# Reserve 15% of each layer's tracks, not the platform's 25%. With 25% the router left single tracks over the
# reduced capacity at the lanes' pin rows and in the west strip, where free tracks remained.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
