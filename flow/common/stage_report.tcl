# Stage timing and area report

source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/reports.tcl
open_stage $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Estimate parasitics from the routing guides when the stage has them
if { $::env(STAGE_PARASITICS) eq "global_route" } {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Write reports
utl::teeFileBegin $::env(STAGE_REPORT)
report_area_and_cells
report_stage_timing
puts "Functional mode, scan_en at 0:"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_clock_skew -digits 1
utl::teeFileEnd
