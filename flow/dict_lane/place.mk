# Lane placement settings

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# Cells added by repair get their supplies
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
