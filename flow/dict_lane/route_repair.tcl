# Repair on the global route, in a session of its own

# The stock repair inside the global-route stage stopped in run 24 with
# GRT-0183 (heap underflow during 3D maze routing) on a net that design-rule
# repair had just made, while rerouting it incrementally. This session reads
# the stage's database back, with the global route taken from its guides,
# and repairs there: design rules with margins, setup, hold, and delay cells
# where hold repair leaves endpoints short, then places the new cells and
# routes their nets incrementally.
source $::env(COMMON_FLOW)/route_repair_start.tcl

# Leave scan_en out of the repair (see the script)
source $::env(COMMON_FLOW)/scan_enable.tcl

# Route with global routing's layer adjustment
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_LAYER_ADJUSTMENT)
report_state "before"

# Repair design rules on placement parasitics
# Run 20 reached sign-off with 92 pins over the slew limit at SS, and with
# hold at -79.0 ps, which had been left to the clock tree stage's repair.
# Design rules are repaired here with 25% slew and 15% capacitance margin,
# and hold with the tree stage's margin, so that detailed routing starts
# with both met. Design-rule repair timed on the global route stopped run
# 25 with GRT-0183 (heap underflow) on nets that it had just made, so it
# runs on placement parasitics, and its cells are placed and their nets
# routed before the timing repair.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_rules.rpt

# Route every net again before the timing repair
# In lane run 28's first builds, the timing repair's incremental route
# could not restore two nets from their guides, which missed the nets'
# driver pins (GRT-0304), and then stopped with GRT-0228 on an edge whose
# usage fell below zero. A full route after the design-rule repair gives
# every net a complete route. Overflow is left to the detailed route, as
# below: a build whose old SRAM clock leaf was overloaded stopped here with
# GRT-0116.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_full.rpt
estimate_parasitics -global_routing
report_state "after design rules"

# Repair setup and hold on the global route
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
source $::env(COMMON_FLOW)/hold_cells.tcl
hold_repair -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose

# Delay cells where hold repair left endpoints short (RSZ-0064)
lassign [hold_cells_ahead [hold_failing_pins 2000] $::env(ROUTE_REPAIR_DELAY_CELL) route_hold] added removed
puts "Route repair: $added delay cells ahead of hold endpoints, $removed taken out for setup"

# Buffer the drivers still over the slew limit (see the script)
source $::env(COMMON_FLOW)/slew_drivers.tcl
puts "Route repair: [buffer_slow_drivers $::env(ROUTE_REPAIR_SLEW_BUFFER) route_slew] buffers at slow drivers"

# Place the new cells and route their nets
# Overflow is allowed here and left to the detailed route, whose first
# iterations clear a few units. A trial of separate SRAM clock leaves on
# lane run 28's placement stopped at this route with GRT-0116, as did the
# repair stage's third round on run 29 with one unit of overflow on M3 of
# one tile.
# The overflow stands in the stage's log (GRT-0115) and congestion report.
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
estimate_parasitics -global_routing
report_state "after"
source $::env(COMMON_FLOW)/route_repair_finish.tcl
