# Lane routing settings

# Share of tracks kept for the detailed router
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl

# Cells added by repair after global route get their supplies
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
