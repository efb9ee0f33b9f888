# Lane routing settings

# Cells added by repair after global route get their supplies
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
