# Parasitics of the routed database of one repair round

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# Extract and write them, leaving the database unwritten
# Extraction orders every net's wiring anew in memory and drops the detailed
# router's patches, so the repair session reads this file and never extracts
# before it routes again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
