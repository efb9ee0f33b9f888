# Hold repair in scan shift on the global route

# The flow times the functional constraints alone, in which each scan input
# counts from its own tree's mean arrival, and crossings between the trees are
# not timed. In shift every register runs on scan_clk, so the scan inputs and
# the crossings' first synchronizer stages need hold delay that the functional
# repair never gives them. In cluster run E9, scan_in[17] into the ring root
# missed by 15.8 ps on this database and 4.5 ps at sign-off; in lane run 27,
# u_crossing.request_toggle into its synchronizer missed by 1.9 ps at
# sign-off. Functional hold paths are the same in shift and were repaired
# before, so the cells added here go to those paths, whose setup in shift has
# the 10 ns scan period.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if { ![grt::have_routes] } {
  utl::error FLW 53 "The global route was not read back from the database"
}

# Time shift hold with parasitics from the guides
estimate_parasitics -global_routing
puts "Shift hold before repair"
report_worst_slack -min -digits 1

# Repair hold and route the new cells
source $::env(COMMON_FLOW)/hold_cells.tcl
global_route -start_incremental
hold_repair -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
detailed_placement
# Overflow is left to the detailed route, as in the global-route repair
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
estimate_parasitics -global_routing
puts "Shift hold after repair"
report_worst_slack -min -digits 1

# Connect supplies and write the database
source $::env(COMMON_FLOW)/connect_supplies.tcl
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_1_grt.odb
