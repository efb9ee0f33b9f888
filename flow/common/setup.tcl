# Stage session setup

# Open a stage database with every corner's libraries and the committed SDC.
# The SDC is read by the caller through check_sdc_matches, so that its
# warnings are counted.
proc open_stage { odb_file } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}
