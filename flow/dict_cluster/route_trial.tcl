# Spine global-route trial

source $::env(COMMON_FLOW)/setup.tcl
open_stage $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Count spine cells
set cells 0
set flops 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    incr flops
  }
}
puts [format "Spine cells placed: %d (%d flops), %.1f um2" $cells $flops $cell_area]

# Route globally
source $::env(PLATFORM_DIR)/fastroute.tcl
set report_file $::env(REPORTS_DIR)/5_0_route_trial_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_file

# Time the spine at the slow corner
estimate_parasitics -global_routing
set timing_file $::env(REPORTS_DIR)/5_0_route_trial_timing.rpt
utl::teeFileBegin $timing_file
puts "Setup, slow corner, scan_en free as the flow repairs it:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Time functional mode
# Functional sign-off holds scan_en at 0, so this view shows the spine's
# own paths without the shift paths.
set_case_analysis 0 [get_ports scan_en]
puts "Setup, slow corner, scan_en at 0:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
utl::teeFileEnd

write_db $::env(RESULTS_DIR)/5_0_route_trial.odb
write_def $::env(RESULTS_DIR)/5_0_route_trial.def
