# Sampler global routing

# Reserve 10% of each layer's tracks, not the platform's 25%. With 25% the repair's incremental routes left
# up to three gcell edges a track over the reduced capacity, at the west edge's pins and in the weight delay
# line beside the filter's pins, with free tracks in each.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
