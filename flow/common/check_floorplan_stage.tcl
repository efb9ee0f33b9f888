# Floorplan checks

source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/checks.tcl
open_stage $::env(RESULTS_DIR)/2_floorplan.odb

# Run checks
set faults 0
incr faults [check_sdc_matches $::env(SDC_FILE)]
incr faults [check_constrained]
incr faults [check_macros]
incr faults [check_supplies -floorplanning]
finish_checks floorplan $faults
