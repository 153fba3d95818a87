# Routing layers

source $::env(FASTROUTE_TCL)

# Keep 0.1 of each layer for detailed routing, not the stock 0.25. The top of
# the decision unit, where band 1 meets it below the north edge, overflowed by
# 1,442 tracks at 0.25, 232 at 0.2, 82 at 0.15 and 8 at 0.1, one or two on each
# edge, while a route of the same placement with 6,459 tracks of overflow
# closed without violations, so the detailed router needs little of the margin.
# The last 8 tracks need a sparser placement there.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1

# Leave the observation band's M6 capacity whole here. The bus's own wires count
# against the capacity that placement reserves for them, so that reservation
# overflowed the band by 4,758 tracks in global routing; placement has already
# kept other nets out of it.
