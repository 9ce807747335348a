# Routing layers for chosen nets, in the layout program's own command: the routers and repairs keep
# the nets within the range as far as they can, and ways into pins may leave it.
# keep_nets_on_layers NETS MIN-MAX
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
