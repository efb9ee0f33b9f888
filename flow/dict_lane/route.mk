# Lane routing settings

# Share of tracks kept for the detailed router
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl

# Clock nets from M2
# With M4 as their lowest layer the clock nets had only M4 to cross the
# east column in the 2.16 um gap between its table banks, and run 23's
# global route left about 6,600 units of overflow there and over the
# banks after 30 iterations.
export MIN_CLK_ROUTING_LAYER = M2

# Cells added by repair after global route get their supplies
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
