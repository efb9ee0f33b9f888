# Placement checks and reports

source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/checks.tcl
source $::env(COMMON_FLOW)/reports.tcl
open_stage $::env(RESULTS_DIR)/3_place.odb

# Run checks
set faults 0
incr faults [check_sdc_matches $::env(SDC_FILE)]
incr faults [check_constrained]
incr faults [check_macros]
incr faults [check_legal]
incr faults [check_supplies]

# Write reports
estimate_parasitics -placement
set report_file $::env(REPORTS_DIR)/3_9_place_report.txt
utl::teeFileBegin $report_file
report_area_and_cells
report_stage_timing

# Time the functional mode as sign-off does, with scan_en held at 0
puts "Functional mode, scan_en at 0:"
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end -digits 1
utl::teeFileEnd

finish_checks placement $faults
