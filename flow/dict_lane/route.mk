# Lane routing settings

# Cells added by repair after global route get their supplies
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Continue past a residual overflow
# Run 16 left 11 overflowing routing cells, all in the east-west channel
# between the table banks and the index buffer (capacity 17, usage 18), out
# of 2.5 million tracks. The detailed router resolves them, and a detailed
# route with opens or shorts fails the routing check in sign-off.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
