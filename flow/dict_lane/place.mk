# Lane placement settings

export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100

# Output queue held beside its ports (x0 y0 x1 y1 in um)
export PRE_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place_regions.tcl
export LANE_QUEUE_REGION = 2.7 88 19 184

# Cells moved out of the pocket east of the remap macro after global placement
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place_pocket.tcl

# Cells added by repair get their supplies
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Setup repair after legalization, because the stock placement step repairs
# only slew, capacitance and fanout, and the placed lane is judged on setup.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
