# Timing of one repair round on its own route, as sign-off reads it

# The round's routed database and the extraction that its last route
# session wrote (eco_route.tcl) are read with the round's constraints, after
# the parasitics and with the tree built, as the repair session reads them
# (eco.tcl). Setup, hold and slew against the stage's limit (ECO_SLEW_LIMIT)
# are printed for the whole design, so that a cell that the round put in and
# that misses on the round's route shows in the round's own report.
set shift [expr { $::env(ECO_MODE) eq "shift" }]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco_$::env(ECO_ROUND).odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set ::clock_tree_built 1
# The constraints hold scan_en at 0 in functional mode only when they are
# read for sign-off (::SIGNOFF_MODE); read without it, a first check of
# lane run 34's first round put the scan enable paths at the top of its
# report (-161.3 ps setup).
set ::SIGNOFF_MODE $::env(ECO_MODE)
if { $shift } {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
source $::env(COMMON_FLOW)/eco_report.tcl
report_state "round $::env(ECO_ROUND) on its route, $::env(ECO_MODE) constraints"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
