# Lane routing settings

# Share of tracks kept for the detailed router
# Global routing, its repair and the repair stage's incremental route all
# take this adjustment (global_route.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.18

# Cells added by repair after global route get their supplies
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# Repair after global routing in a session of its own (route_repair.tcl)
# The stock repair inside the stage stopped with GRT-0183 in run 24.
export SKIP_INCREMENTAL_REPAIR = 1
export ROUTE_REPAIR_SLEW_MARGIN = 25
export ROUTE_REPAIR_CAP_MARGIN = 15
export ROUTE_REPAIR_DELAY_CELL = HB1xp67_ASAP7_75t_L
export ROUTE_REPAIR_SLEW_BUFFER = BUFx6f_ASAP7_75t_L

# Shift constraints for hold repair in scan shift (flow/common/shift_hold.tcl)
export SHIFT_SDC = $(LANE_ROOT)/constraints/dict_lane/shift.sdc
