# ECO NET LAYERS
# The router keeps each net that an ECO draws again to the given range of
# layers, as far as it can, so that the masks above stay as they were.
proc qap_eco_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
