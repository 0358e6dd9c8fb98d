# Kerava-SRT global routing

# Give the horizontal layers more of their tracks
# Over the store macros, whose obstructions cover M1 to M4, horizontal wires have M6 alone, and the band
# between the tiers carries the operand bus on M2, M4 and M6. The platform holds back a quarter of every
# layer for detailed routing, most of it for the ways into cell pins on the lower layers. The placer
# keeps that reserve, so that it spreads the band, while the router gets part of it back: a fifth is
# held on M2 and M4, and a tenth on M6, which reaches no cell pin.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.10

# Keep the setup margin of the repair after the tree
set ::env(SETUP_SLACK_MARGIN) $::env(AFTER_TREE_SETUP_MARGIN)
