# Cluster routing settings

# Clock trunk guides onto M6 and M7, then supplies for cells added by repair
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/trunk_guides.tcl

# Trunk guides again for open nets that the repair stage routes anew
# Without them the trunk's wide wires went to the low layers, and the first
# route iteration on clk_trunk_8 alone (cluster run E11) ran 10 minutes into
# 487 violations.
export ECO_ROUTE_GUIDES = $(CLUSTER_FLOW)/trunk_guides.tcl

# Clock trunk wide wires drawn as shapes for the later routes
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/trunk_shapes.tcl

# Lane layout for the GDS merge
export ADDITIONAL_GDS = $(CLUSTER_LANE_GDS)

# Continue past global-route overflow into detailed routing
# The first passes left overflow at the spine's south end, where the port
# registers' hold buffers gather (runs/cluster_route_first.rst). The
# detailed router is left to resolve it, and a detailed route with opens
# or shorts fails the routing check in sign-off. Repair after global
# routing is skipped, because its incremental route stops on the same
# overflow. The repair follows in a session of its own (route_repair.tcl),
# once the trunk's guides are on M6 and M7.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1

# Repair after global routing (route_repair.tcl)
# Slew and capacitance margins as in the lane's global-route repair, for the
# difference between global-route and extracted parasitics. Lane inputs that
# hold repair leaves get the kit's smallest hold buffer, one at a time: a
# HB4xp67 added about 73 ps at FF and 161 ps at SS to a page bus input,
# more than its setup slack allowed.
export ROUTE_REPAIR_SLEW_MARGIN = 25
export ROUTE_REPAIR_CAP_MARGIN = 15
export ROUTE_REPAIR_DELAY_CELL = HB1xp67_ASAP7_75t_L

# Two rounds of that repair, each timed on the route of the one before
export ROUTE_REPAIR_ROUNDS = 2

# Shift constraints for hold repair in scan shift (flow/common/shift_hold.tcl)
export SHIFT_SDC = $(CLUSTER_ROOT)/constraints/dict_cluster/shift.sdc
