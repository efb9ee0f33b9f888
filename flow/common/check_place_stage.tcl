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
utl::teeFileEnd

finish_checks placement $faults
