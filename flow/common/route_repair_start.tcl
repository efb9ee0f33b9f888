# Start of the repair on the global route

# Load the global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Keep the flow's cells out of the repair
# The stock flow applies DONT_USE_CELLS in each of its own stages only. In
# lane run 25 the repair stage's own run, which did not, put the delay cell
# HB1xp67 on five routed nets as a wire buffer (204 ps on the worst path).
# Hold repair frees the kit's delay cells for itself (hold_repair).
set_dont_use $::env(DONT_USE_CELLS)
if { ![grt::have_routes] } {
  utl::error FLW 44 "The global route was not read back from the database"
}

# Time it with parasitics from the guides
proc report_state { label } {
  puts "Route repair $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
estimate_parasitics -global_routing
