# Repair on the global route, with the clock trunk on its own layers

# The tree stage repairs with placement parasitics, which take every clock
# wire as M5 and put each trunk stage at about 98 ps at SS. Read back from
# the global route, with the trunk's guides on M6 and M7, the same stages
# take about 38 ps (cluster run E6), so the tree stage's hold figures are
# far from the routed ones. The stock global-route repair runs before the
# trunk's guides are moved, so this session repairs on the stage's own
# database instead: design rules, setup, then hold, each new cell placed
# and its nets routed incrementally, the trunk's guides left as they are.
source $::env(COMMON_FLOW)/route_repair_start.tcl
report_state "before"

# Open the page bus inputs to hold repair
# The page bus nets are kept from port buffering and repair (page_bus.tcl),
# since each is a short stub from its pin to its lane pin. The two north
# lanes take page_in straight from the ports, against a budget that counts
# from the spine's mean register arrival. The trees are balanced at SS, and
# at FF the spine's registers come about 46 ps before the lanes' (E6), so
# those 264 inputs missed hold by up to 36 ps, with nothing to repair. Their
# nets are opened here for delay cells; the outputs stay closed.
source $::env(CLUSTER_FLOW)/page_bus.tcl
puts "Route repair: [page_bus_do_not_touch {^page_in\[} 0] page bus input nets opened to hold repair"

# Repair as the tree stage does, in rounds
# The kit's delay cells are allowed for hold repair alone, as in the tree
# stage, and the margins for slew and capacitance are the lane's after
# global routing.
# Each round ends with the new cells placed, their nets routed and the
# parasitics estimated again from the new route. On E7's database a second
# session took setup from -14.4 to -2.1 ps, since the first round's figures
# came from the route before its own buffers and delay cells. Setup repair
# sizes and swaps cells only: in E8 its rebuffering left a net whose route
# could not be restored from the guides (GRT-0304), and the incremental
# route then stopped with GRT-0228.
source $::env(COMMON_FLOW)/hold_cells.tcl
set lane_inputs {}
foreach pin [get_pins -quiet u_lane_*/*] {
  if { [get_property $pin direction] eq "input" } {
    lappend lane_inputs $pin
  }
}
for { set round 1 } { $round <= $::env(ROUTE_REPAIR_ROUNDS) } { incr round } {
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_buffer_removal -verbose
  hold_repair -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose

  # Delay cells on the lane inputs that hold repair left
  # repair_timing leaves some port-driven lane inputs short of hold
  # (RSZ-0064, u_lane_7/page_in in E5 and E6); each gets cells of its own
  # (flow/common/hold_cells.tcl).
  lassign [hold_cells_ahead $lane_inputs $::env(ROUTE_REPAIR_DELAY_CELL) route_hold_$round] added removed
  puts "Route repair round $round: $added delay cells ahead of lane inputs, $removed taken out for setup"

  # Place the new cells and route their nets
  # Overflow is left to the detailed route (see the lane's route_repair.tcl)
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
  estimate_parasitics -global_routing
  report_state "after round $round"
}

source $::env(COMMON_FLOW)/route_repair_finish.tcl
