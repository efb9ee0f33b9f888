# Cluster routing settings

# Clock trunk guides onto M6 and M7, then supplies for cells added by repair
export POST_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/trunk_guides.tcl

# Lane layout for the GDS merge
export ADDITIONAL_GDS = $(CLUSTER_LANE_GDS)

# Continue past global-route overflow into detailed routing
# The first passes left overflow at the spine's south end, where the port
# registers' hold buffers gather (runs/cluster_route_first.rst). The
# detailed router is left to resolve it, and a detailed route with opens
# or shorts fails the routing check in sign-off. Repair after global
# routing is skipped, because its incremental route stops on the same
# overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
