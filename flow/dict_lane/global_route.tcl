# Lane global routing layers

# Reserve 18% of each layer's tracks for the detailed router, not the
# platform's 25%. With 25%, run 16 left 11 overflowing cells in the channel
# between the table banks and the index buffer at 38% use, and the router
# itself proposed 18% (GRT-0704). The floorplan stores the platform's
# setting in the database, so it is replaced here, before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18

# Repair with margins after global routing
# Run 20 reached sign-off with 92 pins over the slew limit at SS, the worst
# on nets that placement had judged short, and with hold at -79.0 ps, which
# this stage had left to the clock tree stage's repair. Design rules are now
# repaired here with 25% slew and 15% capacitance margin for the difference
# between global-route and extracted parasitics, and hold with the clock tree
# stage's margin, so that detailed routing starts with both met.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 15
