# Flow check on a changed input

# Opens CASE_ODB, applies CASE_TCL if given, then either writes the result
# to CASE_WRITE or runs every flow check with CASE_SDC (default SDC_FILE).
source $::env(COMMON_FLOW)/setup.tcl
source $::env(COMMON_FLOW)/checks.tcl
open_stage $::env(CASE_ODB)

# Apply change
if { [info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne "" } {
  puts "Applying $::env(CASE_TCL)"
  source $::env(CASE_TCL)
}
if { [info exists ::env(CASE_WRITE)] && $::env(CASE_WRITE) ne "" } {
  write_db $::env(CASE_WRITE)
  exit 0
}

# Run checks
set sdc_file $::env(SDC_FILE)
if { [info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne "" } {
  set sdc_file $::env(CASE_SDC)
}
set faults 0
incr faults [check_sdc_matches $sdc_file]
incr faults [check_constrained]
incr faults [check_macros]
incr faults [check_supplies]
finish_checks case $faults
