# End of the repair on the global route

# Connect supplies and check the placement
source $::env(COMMON_FLOW)/connect_supplies.tcl
check_placement -verbose

# Report the worst paths and write the database
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
