# Start of the repair on the global route

# Load the global route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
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
