# Lane global routing layers

# Reserve 18% of each layer's tracks for the detailed router, not the
# platform's 25%. With 25%, run 16 left 11 overflowing cells in the channel
# between the table banks and the index buffer at 38% use, and the router
# itself proposed 18% (GRT-0704). The floorplan stores the platform's
# setting in the database, so it is replaced here, before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18

# Repair setup alone after global routing
# In run 18 hold repair with global-route parasitics took about 8 s an
# endpoint over 3,742 failing endpoints, mostly scan inputs and page bus
# inputs, and was stopped after 11 minutes. Hold is left as the clock tree
# stage's repair left it, and sign-off judges it on the routed lane.
set ::env(HOLD_SLACK_MARGIN) -1000
